#!/usr/bin/env python3
"""Plant one floorplan fault at a time in a copy of the placed DEF; the floorplan check must catch each."""

import argparse
import re
import subprocess
import sys
from pathlib import Path


def die_of(text):
    return [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]


def cell_in_keepout(text):
    """A placed standard cell moved into the northeast corner."""
    die = die_of(text)
    match = re.search(r"^(\s+- \S+ \S+_ASAP7_75t_\S+ .*?\+ PLACED \()( -?\d+ -?\d+ )(\) \w+ ;)$", text, re.M)
    return text[:match.start(2)] + f" {die[2] - 10000} {die[3] - 10000} " + text[match.end(2):]


def flipped_bank(text):
    """The bottom bank 0 mirrored about the x axis, so its clock pin leaves the gap."""
    match = re.search(r"^(\s+- \S*bank\\?\[0\\?\]\S* fakeram_256x128 .*?\) )(\w+)( ;)$", text, re.M)
    flipped = {"N": "FS", "FN": "S", "FS": "N", "S": "FN"}[match.group(2)]
    return text[:match.start(2)] + flipped + text[match.end(2):]


def pin_on_wrong_side(text):
    """tile_in_tvalid moved from the west edge to the north edge."""
    die = die_of(text)
    match = re.search(r"(- tile_in_tvalid \+ NET .*?\+ (?:PLACED|FIXED) \()( -?\d+ -?\d+ )(\))", text, re.S)
    return text[:match.start(2)] + f" {die[2] // 3} {die[3] - 12} " + text[match.end(2):]


def broken_chain(text):
    """One scan flop's SI taken off its net."""
    match = re.search(r" \( \S+ SI \)", text[text.index("\nNETS "):])
    start = text.index("\nNETS ") + match.start()
    return text[:start] + text[start + len(match.group(0)):]


def strap_in_keepout(text):
    """An M5 supply strap drawn through the keep-out."""
    die = die_of(text)
    x = die[2] - 5000
    match = re.search(r"^(\s+- VDD .*?\+ ROUTED )", text[text.index("\nSPECIALNETS "):], re.M | re.S)
    start = text.index("\nSPECIALNETS ") + match.end()
    return text[:start] + f"M5 120 + SHAPE STRIPE ( {x} {die[3] - 20000} ) ( {x} {die[3] - 3000} )\n      NEW " + text[start:]


FAULTS = {
    "cell_in_keepout": (cell_in_keepout, "keep-out cells"),
    "flipped_bank": (flipped_bank, "bank orientation"),
    "pin_on_wrong_side": (pin_on_wrong_side, "pin sides"),
    "broken_chain": (broken_chain, "scan chains"),
    "strap_in_keepout": (strap_in_keepout, "keep-out wires"),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--out", default="build/tests")
    args = parser.parse_args()

    original = Path(args.def_path).read_text()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    caught, missed = 0, 0
    for name, (plant, check) in FAULTS.items():
        faulted = out / f"{name}.def"
        faulted.write_text(plant(original))
        result = subprocess.run([sys.executable, "scripts/check_floorplan.py", "--def", str(faulted), "--settings", args.settings],
                                capture_output=True, text=True)
        failed = [line for line in result.stdout.splitlines() if line.startswith(f"FAIL {check}:")]
        if result.returncode != 0 and failed:
            caught += 1
            print(f"caught {name}: {failed[0]}")
        else:
            missed += 1
            print(f"MISSED {name}: the check '{check}' did not fail (exit {result.returncode})")
    print(f"{caught} passed, {missed} failed")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
