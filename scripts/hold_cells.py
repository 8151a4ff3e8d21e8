#!/usr/bin/env python3
"""Counts the hold buffers of a routed netlist by the kind of pin that they delay."""

import argparse
import collections
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import read_used  # noqa: E402

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L", "rd_out"}


def read_netlist(path):
    """Cells, the nets that each cell drives, and the loads of each net; bus pins are split into bits."""
    text = open(path).read()
    outputs = set(re.findall(r"^\s*output\s+(?:\[\d+:\d+\]\s+)?(\w+)", text, re.M))
    instance = re.compile(r"^\s*(\w+)\s+(\S+)\s*\((.*?)\);", re.S | re.M)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
    cells = {}
    drives = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    for cell, name, body in instance.findall(text):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        cells[name] = cell
        for pin, nets in connection.findall(body):
            for net in (item.strip() for item in nets.strip("{}").split(",")):
                if not net:
                    continue
                if pin in OUTPUT_PINS:
                    drives[name].append(net)
                else:
                    loads[net].append((name, pin))
    return outputs, cells, drives, loads


def pin_kind(cell, pin):
    if cell.startswith("fakeram"):
        return "SRAM input"
    if pin == "SI":
        return "scan input"
    if cell.startswith(("SDFH", "DFF")):
        return "flop " + pin
    if cell.startswith("ICG"):
        return "clock gate " + pin
    return "logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--prefix", default="hold")
    parser.add_argument("--max", type=int, help="the most hold buffers allowed")
    parser.add_argument("--spare-prefix", default="spare_", help="name prefix of the spare cells, which are never counted")
    parser.add_argument("--used-spares", help="list of the spare cells that an ECO uses, which count as design cells")
    args = parser.parse_args()

    outputs, cells, drives, loads = read_netlist(args.netlist)
    used = set()
    if args.used_spares:
        try:
            used = set(read_used(args.used_spares))
        except OSError as error:
            sys.exit(f"hold cells: cannot read {args.used_spares}: {error.strerror}")
        unknown = sorted(name for name in used if name not in cells or not name.startswith(args.spare_prefix))
        if not used or unknown:
            sys.exit(f"hold cells: {args.used_spares} lists {len(used)} cells, {len(unknown)} of them no spare of "
                     f"{args.netlist}" + (f", such as {unknown[0]}" if unknown else ""))
    spares = {name for name in cells if name.startswith(args.spare_prefix)} - used
    hold = [name for name in cells if re.fullmatch(re.escape(args.prefix) + r"\d+", name) and name not in spares]
    if not hold:
        sys.exit(f"hold cells: no instance named {args.prefix}N in {args.netlist}")

    # Follow each hold buffer through the buffers after it to the pins that it delays
    kinds = collections.Counter()
    for name in hold:
        reached = set()
        pending = list(drives.get(name, []))
        seen = set()
        while pending:
            net = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            if net.lstrip("\\").split("[")[0] in outputs:
                reached.add("output port")
            for load, pin in loads.get(net, []):
                if load in spares:
                    continue
                if cells[load].startswith(("BUF", "HB")):
                    pending.extend(drives.get(load, []))
                else:
                    reached.add(pin_kind(cells[load], pin))
        kinds[" and ".join(sorted(reached)) or "nothing"] += 1

    print(f"hold cells: {len(hold)} in {args.netlist}, {len(spares)} spare cells left out"
          + (f", {len(used)} used spares counted as design cells" if used else ""))
    for kind, count in kinds.most_common():
        print(f"hold cells: {count:6d}  {kind}")
    if kinds["nothing"]:
        sys.exit("hold cells: some hold buffers reach no pin")
    if args.max is not None and len(hold) > args.max:
        sys.exit(f"hold cells: {len(hold)} hold buffers, above the most of {args.max}")


if __name__ == "__main__":
    main()
