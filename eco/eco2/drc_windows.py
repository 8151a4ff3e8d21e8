#!/usr/bin/env python3
"""Lists the DRC windows of sign-off draws that hold ECO 2's used spares or changed wires, and those left unchecked."""

import argparse
import glob
import math
import os
import re
import sys

import klayout.db as db


def report_section(lines, heading):
    """The indented lines under a heading of the stage report, up to the next blank line."""
    if heading not in lines:
        sys.exit(f"drc windows: no '{heading}' in the stage report")
    section = []
    for line in lines[lines.index(heading) + 1:]:
        if not line.strip():
            break
        section.append(line.strip())
    if not section:
        sys.exit(f"drc windows: '{heading}' is empty in the stage report")
    return section


def read_report(path):
    lines = open(path).read().splitlines()
    spares = {}
    for line in report_section(lines, "spares used:"):
        match = re.match(r"(\S+)\s+(\S+)\s+at \((\S+), (\S+)\)", line)
        if not match:
            sys.exit(f"drc windows: unparsed spare line: {line}")
        spares[match.group(1)] = match.group(2)
    nets = []
    for line in report_section(lines, "nets routed again, wire in um by layer before and after, and vias after:"):
        if line.startswith("total after") or re.match(r"\d+ nets", line):
            continue
        match = re.match(r"(\S+)\s+\d+ pins", line)
        if not match:
            sys.exit(f"drc windows: unparsed net line: {line}")
        nets.append(match.group(1))
    return spares, nets


def cell_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, spares, nets, sizes, base=False):
    """Spare cell boxes and the boxes of every routed segment and via of the named nets, in um. A net
    may have no wire in one of the two layouts (a tie net whose last load the patch took)."""
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(value) / units for value in re.search(r"^DIEAREA\s+\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text, re.M).groups()]

    # Spare cells
    boxes = {}
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.M)
    for match in component.finditer(text):
        name = match.group(1).replace("\\", "")
        if name in spares:
            width, height = sizes[match.group(2)]
            if match.group(5) in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = int(match.group(3)) / units, int(match.group(4)) / units
            boxes[name] = [(x, y, x + width, y + height)]
    missing = set(spares) - set(boxes)
    if missing:
        sys.exit(f"drc windows: spares not placed in {path}: {sorted(missing)}")

    # Routed wires of the changed nets
    section = text[text.index("\nNETS "):text.index("\nEND NETS")]
    wanted = set(nets)
    for block in re.split(r"\n\s*- ", section)[1:]:
        name = block.split()[0].replace("\\", "")
        if name not in wanted:
            continue
        segments = []
        for path_text in re.findall(r"(?:ROUTED|NEW)\s+(.*)", block):
            points = []
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", path_text):
                previous = points[-1] if points else (None, None)
                px = previous[0] if x == "*" else int(x) / units
                py = previous[1] if y == "*" else int(y) / units
                points.append((px, py))
            if not points:
                sys.exit(f"drc windows: net {name} has a wire without points")
            xs = [point[0] for point in points]
            ys = [point[1] for point in points]
            segments.append((min(xs), min(ys), max(xs), max(ys)))
        boxes[name] = segments
    # The patch's own nets are new, so the released layout lacks them.
    missing = wanted - set(boxes)
    if missing and not base:
        sys.exit(f"drc windows: nets not found in {path}: {sorted(missing)}")
    for name in missing:
        boxes[name] = []
    return die, boxes


def window_box(path, layers):
    """The box of one window, as the extent of its shapes on the via layers, which the window clips."""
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
    parser.add_argument("--def", dest="def_path", required=True, help="the ECO layout")
    parser.add_argument("--base-def", required=True, help="the released layout, whose wires of the changed nets went")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEF files, for the spares' sizes")
    parser.add_argument("--draws", required=True, nargs="+", help="drc folders of sign-off runs")
    parser.add_argument("--window", type=float, default=10.0, help="largest window side, um")
    parser.add_argument("--layers", default="21/0,25/0,35/0,45/0",
                        help="via layers, which a window clips, whose extent marks it")
    args = parser.parse_args()

    spares, nets = read_report(args.report)
    sizes = cell_sizes(args.lef)
    die, boxes = read_def(args.def_path, spares, nets, sizes)
    base_die, base_boxes = read_def(args.base_def, spares, nets, sizes, base=True)
    if base_die != die:
        sys.exit("drc windows: the two layouts have different dies")
    for name in nets:
        boxes[name] = boxes[name] + base_boxes[name]
    bare = [name for name in nets if not boxes[name]]
    if bare:
        sys.exit(f"drc windows: nets without wire in both layouts: {bare}")
    layers = [tuple(int(part) for part in layer.split("/")) for layer in args.layers.split(",")]

    # The die is cut into equal windows of at most the given side.
    width, height = die[2] - die[0], die[3] - die[1]
    columns = math.ceil(width / args.window - 1e-9)
    rows = math.ceil(height / args.window - 1e-9)
    pitch_x = width / columns
    pitch_y = height / rows
    print(f"drc windows: {columns} by {rows} windows of {pitch_x:.3f} by {pitch_y:.3f} um, "
          f"{len(spares)} spares and {len(nets)} nets of the patch")

    # Windows that a box touches
    patch = {}
    for name, shapes in boxes.items():
        for left, bottom, right, top in shapes:
            for column in range(int((left - die[0]) // pitch_x), int((right - die[0]) // pitch_x) + 1):
                for row in range(int((bottom - die[1]) // pitch_y), int((top - die[1]) // pitch_y) + 1):
                    patch.setdefault((column, row), set()).add(name)

    # Windows that each draw checked
    checked = {}
    for folder in args.draws:
        files = glob.glob(os.path.join(folder, "window*.gds"))
        if not files:
            sys.exit(f"drc windows: no window in {folder}")
        empty = 0
        for path in files:
            box = window_box(path, layers)
            # A window over a macro alone has no shape on these layers.
            if box is None:
                empty += 1
                continue
            centre = (int(((box.left + box.right) / 2 - die[0]) // pitch_x),
                      int(((box.bottom + box.top) / 2 - die[1]) // pitch_y))
            checked.setdefault(centre, set()).add(folder)
        print(f"drc windows: {folder}: {len(files)} windows, {empty} of them without vias")

    for window in sorted(patch):
        draws = ", ".join(sorted(checked.get(window, []))) or "not checked"
        spare_count = sum(1 for name in patch[window] if name in spares)
        net_count = len(patch[window]) - spare_count
        print(f"  window {window[0]:2d} {window[1]:2d} (x {window[0] * pitch_x:6.1f}, y {window[1] * pitch_y:6.1f} um): "
              f"{spare_count:2d} spares, {net_count:2d} nets, {draws}")
    unchecked = [window for window in patch if window not in checked]
    print(f"drc windows: {len(patch)} windows hold the patch, {len(patch) - len(unchecked)} of them checked, "
          f"{len(unchecked)} not checked")
    sys.exit(1 if unchecked else 0)


if __name__ == "__main__":
    main()
