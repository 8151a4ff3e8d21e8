#!/usr/bin/env python3
"""Opens the monitor keep-out in the obstructions of the LEF abstract, below the supply layers."""

import argparse
import re
import sys

from check_floorplan import read_settings


def fail(message):
    sys.exit(f"lef keep-out: {message}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    first, last = (int(name[1:]) for name in settings["grade1_signal_layers"])
    signal_layers = {f"M{number}" for number in range(first, last + 1)}
    supply_layers = set(settings["grade1_supply_layers"])
    size = settings["keepout_size"]

    text = open(args.lef).read()
    found = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not found:
        fail(f"no SIZE in {args.lef}")
    width, height = (float(value) for value in found.groups())
    start = text.find("\n  OBS\n")
    end = text.find("\n  END\n", start)
    if start < 0 or end < 0:
        fail(f"no obstruction section in {args.lef}")

    # The abstract blocks each layer in use over the whole outline. On every layer but the supply
    # straps, which cross it, the keep-out square at the north-east corner is carved out, since the
    # block draws no cell and no signal wire there and the chip places its monitor in it.
    whole = (0.0, 0.0, width, height)
    x0 = width - size
    y0 = height - size
    carved = []
    layer = None
    lines = []
    for line in text[start:end].split("\n"):
        named = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
        if named:
            layer = named.group(1)
        box = re.match(r"(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
        if box and layer not in supply_layers:
            corners = tuple(float(value) for value in box.groups()[1:])
            if any(abs(a - b) > 1e-6 for a, b in zip(corners, whole)):
                fail(f"{layer} is obstructed by {corners}, not by the whole outline")
            indent = box.group(1)
            lines.append(f"{indent}RECT  0 0 {width:g} {y0:g} ;")
            lines.append(f"{indent}RECT  0 {y0:g} {x0:g} {height:g} ;")
            carved.append(layer)
            continue
        lines.append(line)
    missing = sorted(signal_layers - supply_layers - set(carved))
    if missing:
        fail(f"no whole-outline obstruction on {', '.join(missing)}")

    with open(args.out, "w") as out:
        out.write(text[:start] + "\n".join(lines) + text[end:])
    print(f"lef keep-out: {size:g} um square at ({x0:g}, {y0:g}) opened on {' '.join(carved)}, "
          f"wrote {args.out}")


if __name__ == "__main__":
    main()
