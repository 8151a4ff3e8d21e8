#!/usr/bin/env python3
"""Runs the four-state check of the control outputs, on the RTL or on a copy with one reset removed."""

import argparse
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--command", required=True, help="simulator command with FILES for the file list")
parser.add_argument("--out", required=True)
parser.add_argument("--fault", action="store_true", help="remove the tile control's reset; the check must then fail")
arguments = parser.parse_args()

out = Path(arguments.out).resolve()
shutil.rmtree(out, ignore_errors=True)
out.mkdir(parents=True)
root = Path.cwd()
rtl = root / "rtl"
if arguments.fault:
    rtl = out / "rtl"
    shutil.copytree(root / "rtl", rtl)
    path = rtl / "gse_tile_control.sv"
    text = path.read_text()
    text, count = re.subn(r"^    if \(reset\) begin$", "    if (1'b0) begin", text, count=1, flags=re.M)
    if count != 1:
        sys.exit("xcheck: the reset of the tile control was not found, so the fault could not be planted")
    path.write_text(text)
files = out / "files.f"
files.write_text(f"+libext+.sv\n-y {rtl}\n-y {root / 'sim'}\n{root / 'tb/gse_xcheck_tb.sv'}\n")

result = subprocess.run(shlex.split(arguments.command.replace("FILES", str(files))), capture_output=True, text=True, timeout=600)
(out / "run.log").write_text(result.stdout + result.stderr)
passed = result.returncode == 0 and "XCHECK PASS" in result.stdout and "XCHECK FAIL" not in result.stdout
print(f"xcheck {'with the fault' if arguments.fault else 'on the RTL'}: {'PASS' if passed else 'FAIL'} ({out / 'run.log'})")
if arguments.fault:
    sys.exit(0 if not passed else 1)
sys.exit(0 if passed else 1)
