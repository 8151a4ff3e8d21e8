#!/usr/bin/env python3
"""Runs every testbench run of design.json in the four-state simulator."""

import json
import shlex
import subprocess
import sys
from pathlib import Path

command = sys.argv[1]
out = Path(sys.argv[2])
out.mkdir(parents=True, exist_ok=True)
design = json.loads(Path("design.json").read_text())
runs = design["bench"]["plusargs"]

# The RTL and the macro models by library search, the bench files as design.json lists them
files = out / "bench.f"
files.write_text("\n".join(["+libext+.sv", "-y rtl", "-y sim"] + design["bench"]["files"]) + "\n")
command = command.replace("FILES", str(files))

failed = 0
for number, plusargs in enumerate(runs):
    log = out / f"run{number}.log"
    result = subprocess.run(shlex.split(command.replace("PLUSARGS", plusargs)), capture_output=True, text=True)
    log.write_text(result.stdout + result.stderr)
    lines = [line for line in result.stdout.splitlines() if line.strip()]
    passed = result.returncode == 0 and lines and lines[-1].strip() == "BENCH PASS" and "BENCH FAIL" not in result.stdout
    failed += not passed
    print(f"{'PASS' if passed else 'FAIL'} four-state {plusargs} ({log})")

print(f"four-state: {len(runs) - failed} of {len(runs)} runs passed")
sys.exit(1 if failed else 0)
