#!/usr/bin/env python3
"""Lists the DRC windows of sign-off draws that hold cells added by the ECO, and those left unchecked."""

import argparse
import collections
import glob
import math
import os
import re
import sys

import klayout.db as db


def added_cells(report):
    lines = open(report).read().splitlines()
    start = lines.index("cells added:") + 1
    names = set()
    for line in lines[start:]:
        if not line.strip():
            break
        names.add(line.strip().replace("\\", ""))
    return names


def cell_places(def_path, names):
    """Lower left corners of the named components, in um."""
    places = {}
    units = 1000
    component = re.compile(r"^\s*-\s+(\S+)\s+\S+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = component.match(line)
            if match and match.group(1).replace("\\", "") in names:
                places[match.group(1).replace("\\", "")] = (int(match.group(2)) / units, int(match.group(3)) / units)
    return places


def die_size(def_path):
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                return (numbers[2] - numbers[0]) / units, (numbers[3] - numbers[1]) / units
    sys.exit(f"drc windows: no DIEAREA in {def_path}")


def window_box(path, layers):
    """The box of one window, as the extent of its shapes on the lower layers, which the window clips."""
    layout = db.Layout()
    layout.read(path)
    box = db.DBox()
    for layer in layers:
        index = layout.find_layer(*layer)
        if index is None:
            continue
        region = db.Region(layout.top_cell().begin_shapes_rec(index))
        if not region.is_empty():
            box += region.bbox().to_dtype(layout.dbu)
    return None if box.empty() else box


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="the ECO stage's report")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--draws", required=True, nargs="+", help="drc folders of sign-off runs")
    parser.add_argument("--window", type=float, default=10.0, help="largest window side, um")
    parser.add_argument("--layers", default="21/0,25/0,35/0,45/0",
                        help="via layers, which a window clips, whose extent marks it")
    args = parser.parse_args()

    names = added_cells(args.report)
    places = cell_places(args.def_path, names)
    if len(places) != len(names):
        sys.exit(f"drc windows: {len(names) - len(places)} added cells are not in {args.def_path}")
    layers = [tuple(int(part) for part in layer.split("/")) for layer in args.layers.split(",")]

    # The die is cut into equal windows of at most the given side.
    width, height = die_size(args.def_path)
    columns = math.ceil(width / args.window - 1e-9)
    rows = math.ceil(height / args.window - 1e-9)
    pitch_x = width / columns
    pitch_y = height / rows
    print(f"drc windows: {columns} by {rows} windows of {pitch_x:.3f} by {pitch_y:.3f} um")

    def window_of(x, y):
        return (int(x // pitch_x), int(y // pitch_y))

    patch = collections.Counter(window_of(x, y) for x, y in places.values())
    checked = {}
    for folder in args.draws:
        files = glob.glob(os.path.join(folder, "window*.gds"))
        if not files:
            sys.exit(f"drc windows: no window in {folder}")
        empty = 0
        for path in files:
            box = window_box(path, layers)
            # A window over a macro alone has no shape on these layers, and no standard cell either.
            if box is None:
                empty += 1
                continue
            centre = window_of((box.left + box.right) / 2, (box.bottom + box.top) / 2)
            checked.setdefault(centre, []).append(folder)
        print(f"drc windows: {folder}: {len(files)} windows, {empty} of them without standard cells")

    covered = 0
    for window in sorted(patch):
        draws = checked.get(window, [])
        covered += patch[window] if draws else 0
        where = ", ".join(sorted(set(draws))) if draws else "not checked"
        print(f"  window {window[0]:2d} {window[1]:2d} (x {window[0] * pitch_x:6.1f}, y {window[1] * pitch_y:6.1f} um): "
              f"{patch[window]:4d} added cells, {where}")
    unchecked = [window for window in patch if window not in checked]
    print(f"drc windows: {len(patch)} windows hold the {len(places)} added cells, {len(patch) - len(unchecked)} of them "
          f"checked ({covered} cells), {len(unchecked)} not checked")
    sys.exit(1 if unchecked else 0)


if __name__ == "__main__":
    main()
