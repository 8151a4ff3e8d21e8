#!/usr/bin/env python3
"""Compares two GDS files of gse layer by layer and lists the layers, and so the masks, that differ."""

import argparse
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as tree
from collections import Counter, defaultdict
from pathlib import Path

import klayout.db as db

# A metal-only ECO may touch these, their pin and label datatypes included
WIRING = re.compile(r"(M[1-4]|V[1-3])(\.(PIN|LABEL))?")
# The DEF reader draws each via as an instance of a cell of this prefix
VIA_PREFIX = "VIA_"


class InputError(Exception):
    pass


def platform_tech(settings):
    script = f"source {{{settings}}}\nputs [set klayout_tech]\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0 or not result.stdout.strip():
        raise InputError(f"cannot read klayout_tech from {settings}: {result.stderr.strip()[:200]}")
    return Path(result.stdout.strip().splitlines()[-1])


def layer_names(tech_path):
    """GDS layer/datatype to name: the LEF/DEF layer map of the flow's technology, then the layer properties."""
    try:
        technology = db.Technology.technology_from_xml(tech_path.read_text())
    except (OSError, RuntimeError) as error:
        raise InputError(f"cannot read the technology {tech_path}: {error}")
    options = technology.load_layout_options
    mapping = options.lefdef_config.layer_map.to_string()
    names = {}
    for name, layer, datatype in re.findall(r"^\s*(\S+)\s*:\s*(\d+)/(\d+)\s*$", mapping, re.M):
        names.setdefault((int(layer), int(datatype)), name)
    if not names:
        raise InputError(f"no layer map in {tech_path}")

    properties = tech_path.parent / technology.layer_properties_file
    if properties.is_file():
        for entry in tree.parse(properties).getroot().iter("properties"):
            source = re.match(r"(\d+)/(\d+)", entry.findtext("source") or "")
            label = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").strip()
            if source and label:
                names.setdefault((int(source.group(1)), int(source.group(2))), label)
    return names


def read(path):
    layout = db.Layout()
    try:
        layout.read(str(path))
    except (OSError, RuntimeError) as error:
        raise InputError(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise InputError(f"{path} has {len(tops)} top cells")
    return layout


def survey(layout):
    """Shapes by cell and layer, instances by cell, and how often each cell is placed in the flat view."""
    keys = {index: (info.layer, info.datatype) for index, info in
            ((index, layout.get_info(index)) for index in layout.layer_indexes())}
    cell_names = {cell.cell_index(): cell.name for cell in layout.each_cell()}
    shapes, counts, instances = {}, {}, {}
    placements = defaultdict(int)
    placements[layout.top_cell().cell_index()] = 1
    for index in layout.each_cell_top_down():
        cell = layout.cell(index)
        shapes[cell.name] = {}
        counts[cell.name] = {}
        for layer, key in keys.items():
            found = cell.shapes(layer)
            if found.size():
                counts[cell.name][key] = found.size()
                shapes[cell.name][key] = found
        listed = Counter()
        for instance in cell.each_inst():
            child = instance.cell_index
            placements[child] += placements[index] * (instance.na * instance.nb if instance.is_regular_array() else 1)
            # The text is "#index placement"; the index differs between files, so the name replaces it
            listed[cell_names[child], str(instance.cell_inst).split(" ", 1)[1]] += 1
        instances[cell.name] = listed
    flat = Counter()
    for index, name in cell_names.items():
        for key, count in counts[name].items():
            flat[key] += count * placements[index]
    # The shape lists belong to the layout, which must stay alive with them
    return {"layout": layout, "keys": set(keys.values()), "shapes": shapes, "instances": instances, "flat": flat,
            "below": layers_below(layout, counts)}


def layers_below(layout, counts):
    """Every layer drawn in a cell or in any cell under it."""
    below = {}
    for index in layout.each_cell_bottom_up():
        cell = layout.cell(index)
        layers = set(counts[cell.name])
        for child in cell.each_child_cell():
            layers |= below[layout.cell(child).name]
        below[cell.name] = layers
    return below


def same_shapes(first, second):
    if first is None or second is None:
        return first is None and second is None
    if first.size() != second.size():
        return False
    return sorted(str(shape) for shape in first.each()) == sorted(str(shape) for shape in second.each())


def is_via(name, below, names):
    return name.startswith(VIA_PREFIX) and all(re.fullmatch(r"[MV]\d+(\.\w+)?", names.get(key, "")) for key in below[name])


def compare(base, eco, names):
    changed = defaultdict(list)
    hierarchy = []

    # Shapes, cell by cell
    for cell in sorted(set(base["shapes"]) | set(eco["shapes"])):
        first, second = base["shapes"].get(cell), eco["shapes"].get(cell)
        if first is None or second is None:
            for key in (first if first is not None else second):
                changed[key].append(f"cell {cell} in one file only")
            continue
        for key in set(first) | set(second):
            if not same_shapes(first.get(key), second.get(key)):
                changed[key].append(f"shapes of {cell}")

    # Instances. A via is wiring, so an added or removed via changes only the layers that it draws.
    for cell in sorted(set(base["instances"]) | set(eco["instances"])):
        first = base["instances"].get(cell, Counter())
        second = eco["instances"].get(cell, Counter())
        if first == second:
            continue
        differing = (first - second) + (second - first)
        for (child, placement), count in sorted(differing.items()):
            below = base["below"].get(child) or eco["below"].get(child) or set()
            for key in below:
                changed[key].append(f"instances of {child} in {cell}")
            if not is_via(child, base["below"] if child in base["below"] else eco["below"], names):
                side = "base" if (child, placement) in first - second else "ECO"
                hierarchy.append(f"{cell}: {count} instance of {child} at {placement} only in the {side}")
    return changed, hierarchy


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    args = parser.parse_args()

    start = time.time()
    lines = [f"# Masks of {args.eco} against {args.base}, written by eco/eco2/mask_list.py",
             "# Shape counts are flat, through every placement of every cell"]
    try:
        names = layer_names(platform_tech(args.settings))
        base = survey(read(args.base))
        eco = survey(read(args.eco))
    except InputError as error:
        lines.append(f"mask list: FAIL, {error}")
        Path(args.out).write_text("\n".join(lines) + "\n")
        print(lines[-1])
        return 1
    changed, hierarchy = compare(base, eco, names)

    heads = ("layer", "name", "base", "eco", "status")
    rows = []
    outside = []
    for key in sorted(base["keys"] | eco["keys"]):
        name = names.get(key, "unnamed")
        status = "changed" if key in changed else "unchanged"
        if key in changed and not WIRING.fullmatch(name):
            outside.append(f"{name} ({key[0]}/{key[1]}), {changed[key][0]}")
        rows.append((f"{key[0]}/{key[1]}", name, str(base["flat"][key]), str(eco["flat"][key]), status))
    widths = [max(len(row[column]) for row in rows + [heads]) for column in range(len(heads))]
    lines += ["  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() for row in [heads] + rows]

    lines += [f"FAIL hierarchy: {item}" for item in hierarchy[:10]]
    if len(hierarchy) > 10:
        lines.append(f"FAIL hierarchy: {len(hierarchy) - 10} more instance differences")
    lines += [f"FAIL outside M1 to M4 and V1 to V3: {item}" for item in outside]
    count = sum(1 for row in rows if row[4] == "changed")
    verdict = "FAIL" if hierarchy or outside else "PASS"
    lines.append(f"mask list: {verdict}, {count} of {len(rows)} layers changed "
                 f"({', '.join(row[1] for row in rows if row[4] == 'changed') or 'none'}), "
                 f"{len(hierarchy)} instance differences off the vias, {len(outside)} changed layers outside "
                 f"M1 to M4 and V1 to V3, {time.time() - start:.0f} s")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[2:]))
    return 1 if verdict == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
