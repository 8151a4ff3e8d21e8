#!/usr/bin/env python3
"""Prints the source list of the four-bank derivative, one path a line."""

import argparse
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
OWN = Path("b4/rtl")
RELEASE = Path("rtl")
# The narrow bank's wrapper is no longer instantiated, and its macro is not in the derivative.
RETIRED = {"gse_sram_256x128.sv"}
MODELS = [Path("sim/ICGx1_ASAP7_75t_R.sv"), Path("sim/fakeram7_256x256.sv"),
          Path("sim/fakeram7_128x64.sv"), Path("sim/fakeram_256x64.sv")]

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--models", action="store_true",
                    help="add the behavioural models of the clock gate and the macros, for simulation")
args = parser.parse_args()

own = sorted((ROOT / OWN).glob("*.sv"))
release = sorted((ROOT / RELEASE).glob("*.sv"))
if not own or not release:
    sys.exit(f"files.py: no sources in {OWN} or {RELEASE}")

replaced = {path.name for path in own} | RETIRED
files = [OWN / path.name for path in own]
files += [RELEASE / path.name for path in release if path.name not in replaced]
if args.models:
    files += MODELS

for path in files:
    if not (ROOT / path).is_file():
        sys.exit(f"files.py: missing {path}")
    print(path)
