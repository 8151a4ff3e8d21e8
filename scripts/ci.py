#!/usr/bin/env python3
"""Continuous integration steps of gse; every step runs, and the summary line counts them."""

import subprocess
import sys
import time

steps = [
    ("test patches applied to a copy of the bench sources", "make sources"),
    ("model tests", "make model-tests"),
    ("function sign-off", "signoff run signoff/gse.toml --only lock,design,bench,coverage,mutants --out build/ci/function"),
    ("four-state testbench", "make bench-four-state"),
    ("four-state check of the control outputs after reset", "make four-state-check"),
    ("four-state check on a copy without a reset (must fail)", "make four-state-check-fault"),
    ("flow through placement", "make place"),
    ("flow checks", "make check-flow"),
    ("floorplan and scan check", "make check-floorplan"),
    ("floorplan check on faulted copies", "make check-floorplan-faults"),
    ("equivalence of the placed netlist", "make equivalence"),
    ("scan shift through every chain of the placed netlist", "make scan-shift"),
    ("scan shift check on faulted netlists", "make scan-shift-fault"),
    ("early sign-off on the placed layout", "signoff run signoff/gse.toml --early build/place/gse.def --out build/ci/early"),
    ("derivative cube unit bench against release 2.0", "make b4-unit-bench"),
    ("derivative cube unit bench on planted faults (each must fail)", "make b4-unit-bench-fault"),
    ("derivative testbench with the RTL assertions, and the walk measurement", "make b4-benches"),
    ("derivative flow through placement", "make b4-place"),
    ("derivative flow checks", "make b4-check-flow"),
    ("derivative floorplan and scan check", "make b4-check-floorplan"),
    ("derivative floorplan check on faulted copies", "make b4-check-floorplan-faults"),
    ("derivative equivalence of the placed netlist", "make b4-equivalence"),
    ("derivative early sign-off on the placed layout", "make b4-early"),
    ("derivative function sign-off",
     "signoff run signoff/gse_b4.toml --only lock,design,bench,coverage,mutants --out build/ci/b4-function"),
]

passed = 0
failed = []
for name, command in steps:
    start = time.time()
    print(f"== {name}: {command}", flush=True)
    result = subprocess.run(command, shell=True)
    seconds = time.time() - start
    if result.returncode == 0:
        passed += 1
        print(f"== PASS {name} ({seconds:.0f} s)", flush=True)
    else:
        failed.append(name)
        print(f"== FAIL {name}, exit {result.returncode} ({seconds:.0f} s)", flush=True)

for name in failed:
    print(f"failed: {name}")
print(f"{passed} passed, {len(failed)} failed")
sys.exit(1 if failed else 0)
