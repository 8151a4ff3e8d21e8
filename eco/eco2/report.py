#!/usr/bin/env python3
"""Writes the report of the ECO 2 stage: spares used, nets rewired, their wire by layer, the patch's sites and its paths."""

import argparse
import re
import sys
from collections import defaultdict

LAYERS = [f"M{number}" for number in range(1, 10)]


def read_nets(path, names):
    """Pins and wire length by layer (um) of the named nets, and the places of every component."""
    units = 1000
    places = {}
    nets = {}
    section = None
    current = None
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
            continue
        match = re.match(r"^(COMPONENTS|NETS|SPECIALNETS|PINS) ", line)
        if match:
            section = match.group(1)
            continue
        if line.startswith("END "):
            section = None
            continue
        if section == "COMPONENTS":
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
            if match:
                places[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)) / units,
                                                             int(match.group(4)) / units, match.group(5))
        elif section == "NETS":
            match = re.match(r"\s*-\s+(\S+)", line)
            if match:
                name = match.group(1).replace("\\", "")
                current = name if name in names else None
                if current:
                    nets[current] = {"pins": [], "wire": defaultdict(float), "vias": defaultdict(int)}
            if current is None:
                continue
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line):
                if not re.fullmatch(r"-?\d+|\*", instance):
                    nets[current]["pins"].append(f"{instance.replace(chr(92), '')}/{pin}")
            match = re.search(r"(?:ROUTED|NEW)\s+(M\d)\s+(.*)", line)
            if match:
                layer = match.group(1)
                points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", match.group(2))
                x = y = None
                for px, py in points:
                    nx = x if px == "*" else int(px)
                    ny = y if py == "*" else int(py)
                    if x is not None:
                        nets[current]["wire"][layer] += (abs(nx - x) + abs(ny - y)) / units
                    x, y = nx, ny
                for via in re.findall(r"\b(VIA\d\d)\w*", match.group(2)):
                    nets[current]["vias"][via] += 1
    return places, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="routed DEF of release 2.0")
    parser.add_argument("--eco", required=True, help="routed DEF of the ECO")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--used", required=True)
    parser.add_argument("--paths", nargs="+", required=True, help="logs of the path reports, base and ECO")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    changed = [line.split()[1] for line in open(args.edits) if line.startswith("reroute ")]
    connects = [line.split()[1:] for line in open(args.edits) if line.startswith("connect ")]
    used = [line.strip() for line in open(args.used) if line.strip() and not line.startswith("#")]
    _, base_nets = read_nets(args.base, set(changed))
    places, eco_nets = read_nets(args.eco, set(changed))
    lines = ["# Report of the ECO 2 stage, written by eco/eco2/report.py", ""]

    lines.append("spares used:")
    for name in used:
        master, x, y, orientation = places[name]
        lines.append(f"  {name:22s} {master:22s} at ({x:.3f}, {y:.3f}) {orientation}")
    lines.append("")

    lines.append("pins moved:")
    for instance, pin, net in connects:
        if not instance.startswith("spare_"):
            lines.append(f"  {instance}/{pin} to {net}")
    lines.append("")

    lines.append("nets routed again, wire in um by layer before and after, and vias after:")
    totals = defaultdict(float)
    for name in changed:
        if name not in eco_nets:
            sys.exit(f"report: net {name} is not in the ECO's DEF")
        before = base_nets.get(name, {"wire": {}})["wire"]
        after = eco_nets[name]["wire"]
        for layer, length in after.items():
            totals[layer] += length
        high = [layer for layer in after if layer not in ("M1", "M2", "M3", "M4")]
        if high:
            sys.exit(f"report: net {name} has wire on {high}")
        cells = len(eco_nets[name]["pins"])
        row = " ".join(f"{layer} {before.get(layer, 0):6.1f}>{after.get(layer, 0):6.1f}" for layer in LAYERS[:4])
        vias = " ".join(f"{via} {count}" for via, count in sorted(eco_nets[name]["vias"].items()))
        lines.append(f"  {name:24s} {cells:3d} pins  {row}  {vias}")
    lines.append("  total after: " + ", ".join(f"{layer} {totals[layer]:.1f}" for layer in LAYERS if totals[layer]))
    lines.append(f"  {len(changed)} nets, {sum(totals.values()):.1f} um of wire on M1 to M4, none above")
    lines.append("")

    # Sites: 10 um windows that hold a used spare or a moved pin
    lines.append("sites of the patch (10 um windows with a used spare):")
    windows = defaultdict(list)
    for name in used:
        _, x, y, _ = places[name]
        windows[(int(x // 10) * 10, int(y // 10) * 10)].append(name)
    for (x, y), names in sorted(windows.items()):
        lines.append(f"  ({x}, {y}) to ({x + 10}, {y + 10}): {', '.join(names)}")
    lines.append("")

    lines.append("worst setup and hold through each changed net, ps (release 2.0 > ECO 2):")
    results = defaultdict(dict)
    worst = {}
    for path in args.paths:
        layout = "eco" if "_eco_" in path else "base"
        for line in open(path):
            match = re.match(r"paths: (\w+) (\w+) (\S+) setup (\S+) (?:\{([^}]*)\}|(\S+)) hold (\S+) (?:\{([^}]*)\}|(\S*))", line)
            if match and match.group(3) != "worst":
                mode, corner, net = match.group(1), match.group(2), match.group(3)
                results[(mode, corner, net)][layout] = (match.group(4), match.group(7), match.group(8) or match.group(9))
            match = re.match(r"paths: (\w+) (\w+) worst setup (\S+) ps, hold (\S+) ps", line)
            if match:
                worst[(match.group(1), match.group(2), layout)] = (match.group(3), match.group(4))
            match = re.match(r"paths: (\w+) (\w+) link (\S+) hold (\S+)", line)
            if match:
                results[(match.group(1), match.group(2), "link " + match.group(3))][layout] = ("-", match.group(4), match.group(3))
    for key in sorted(results):
        base = results[key].get("base", ("-", "-", ""))
        eco = results[key].get("eco", ("-", "-", ""))
        lines.append(f"  {key[0]:5s} {key[1]:4s} {key[2]:24s} setup {base[0]:>7s} > {eco[0]:>7s}  hold {base[1]:>6s} > {eco[1]:>6s}")
    for key in sorted({(mode, corner) for mode, corner, _ in worst}):
        base = worst.get(key + ("base",), ("-", "-"))
        eco = worst.get(key + ("eco",), ("-", "-"))
        lines.append(f"  {key[0]:5s} {key[1]:4s} whole layout             setup {base[0]:>7s} > {eco[0]:>7s}  hold {base[1]:>6s} > {eco[1]:>6s}")
    if not results or not worst:
        sys.exit("report: the path logs hold no path lines")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"report: {len(used)} spares, {len(changed)} nets, {sum(totals.values()):.1f} um on M1 to M4, in {args.out}")


if __name__ == "__main__":
    main()
