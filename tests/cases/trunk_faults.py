#!/usr/bin/env python3
"""Plant one clock fault at a time in a copy of the routed DEF; the clock reports must catch each."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path


def net_statement(text, name):
    """Start and end of a net's statement in the NETS section."""
    nets = text.index("\nNETS ")
    match = re.search(rf"^\s*- {re.escape(name)} \(.*?;\s*$", text[nets:], re.M | re.S)
    return nets + match.start(), nets + match.end()


def trunk_on_lower_layer(text):
    """The longest M6 piece of the trunk net below the kernel memory moved to M5."""
    start, end = net_statement(text, "core_clk_gap")
    statement = text[start:end]
    pieces = list(re.finditer(r"(ROUTED|NEW) M6 \( (-?\d+) (-?\d+)(?: -?\d+)? \) \( (\S+) (\S+?)(?: -?\d+)? \)", statement))
    if not pieces:
        raise ValueError("core_clk_gap has no M6 wire")

    def length(piece):
        x0, y0 = int(piece.group(2)), int(piece.group(3))
        x1 = x0 if piece.group(4) == "*" else int(piece.group(4))
        y1 = y0 if piece.group(5) == "*" else int(piece.group(5))
        return abs(x1 - x0) + abs(y1 - y0)

    longest = max(pieces, key=length)
    moved = statement[:longest.start()] + longest.group(0).replace(" M6 ", " M5 ", 1) + statement[longest.end():]
    return text[:start] + moved + text[end:]


def register_off_tree(text):
    """The first register clock pin of the NETS section taken off its net."""
    nets = text.index("\nNETS ")
    match = re.search(r"\( (\S+_DFF\S*) CLK \)", text[nets:])
    if not match:
        raise ValueError("no register clock pin in NETS")
    start = nets + match.start()
    return text[:start] + text[start + len(match.group(0)):]


FAULTS = {
    "trunk_on_lower_layer": (trunk_on_lower_layer, "trunk", re.compile(r"^trunk FAIL ")),
    "register_off_tree": (register_off_tree, "skew", re.compile(r"^clock \w+ FAIL .*without a clock")),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--skew-command", required=True, help="command that runs scripts/clock_skew_report.tcl")
    parser.add_argument("--out", default="build/tests")
    args = parser.parse_args()

    original = Path(args.def_path).read_text()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    caught, missed = 0, 0
    for name, (plant, report, expected) in FAULTS.items():
        faulted = out / f"{name}.def"
        faulted.write_text(plant(original))
        if report == "trunk":
            command = [sys.executable, "scripts/clock_trunk_report.py", "--def", str(faulted)]
            result = subprocess.run(command, capture_output=True, text=True)
        else:
            environment = dict(os.environ, CLOCK_DEF=str(faulted), CLOCK_CORNER="slow")
            result = subprocess.run(args.skew_command, shell=True, capture_output=True, text=True, env=environment)
        found = [line for line in result.stdout.splitlines() if expected.search(line)]
        if result.returncode != 0 and found:
            caught += 1
            print(f"caught {name}: {found[0]}")
        else:
            missed += 1
            print(f"MISSED {name}: the {report} report did not fail as expected (exit {result.returncode})")
    print(f"{caught} passed, {missed} failed")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
