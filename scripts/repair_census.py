#!/usr/bin/env python3
"""Counts the cells that each layout step added, and the nets that repair buffered, by kind."""

import argparse
import collections
import csv
import re

from hold_cells import read_netlist


# Instance names that each step gives its cells
STEPS = [
    ("synthesis", r"_\d+_"),
    ("placer and setup repair buffers", r"rebuffer\d+"),
    ("electrical repair buffers", r"(load_slew|wire|fanout|max_cap|split)\d+"),
    ("logic rebuilt by repair", r"(remap|clone|gate_clone)\d+"),
    ("port buffers", r"(input|output)\d+"),
    ("hold buffers", r"hold\d+"),
    ("clock tree buffers", r"(clkbuf_.*|core_clk_.*_buffer|.*_delay_\d+_buffer)"),
    ("scan_en tree buffers", r"scan_en_tree_.*"),
]
BUFFER = re.compile(r"^(BUF|HB|INV)")
def step_of(name, cell):
    if cell.startswith(("TAP", "FILL", "DECAP")):
        return None
    if "." in name or name.startswith("\\"):
        return "synthesis (named)"
    for step, pattern in STEPS:
        if re.fullmatch(pattern, name):
            return step
    if cell.startswith("ICG"):
        return "clock gate copies"
    return "other"


def power_by_group(path):
    """Standard-cell power by group from the sign-off's table of instance power, in mW."""
    power = collections.Counter()
    count = collections.Counter()
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            name, cell = row["instance"], row["cell"]
            if cell.startswith(("FILL", "TAP", "DECAP", "fakeram")):
                continue
            if cell.startswith("ICG"):
                group = "clock gates"
            elif cell.startswith(("SDF", "DFF")):
                group = "flops"
            elif BUFFER.match(cell) and step_of(name, cell) in ("synthesis", "synthesis (named)"):
                group = "synthesis buffers and inverters"
            else:
                group = step_of(name, cell)
                group = "synthesis logic" if group in ("synthesis", "synthesis (named)") else group
            power[group] += float(row["total_w"]) * 1e3
            count[group] += 1
    return power, count


def section(path, name):
    """The lines of one section of a DEF, between its head and its END line."""
    with open(path) as handle:
        for line in handle:
            if line.startswith(name):
                break
        for line in handle:
            if line.startswith("END " + name):
                return
            yield line


def read_locations(path):
    locations = {}
    for line in section(path, "COMPONENTS"):
        match = re.match(r"\s*- (\S+) \S+ .*?\( (-?\d+) (-?\d+) \)", line)
        if match:
            locations[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
    return locations


def read_layers(path):
    """Routed length by layer of every net of a routed DEF, in DEF units."""
    lengths = collections.defaultdict(collections.Counter)
    net = None
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    for line in section(path, "NETS"):
        start = re.match(r"\s*- (\S+)", line)
        if start:
            net = start.group(1).replace("\\", "")
        wire = re.search(r"(?:ROUTED|NEW)\s+(M\d)\s+(.*)", line)
        if wire and net:
            points = point.findall(wire.group(2))
            previous = None
            for x, y in points:
                if previous is not None:
                    px, py = previous
                    x = px if x == "*" else int(x)
                    y = py if y == "*" else int(y)
                    lengths[net][wire.group(1)] += abs(x - px) + abs(y - py)
                else:
                    x, y = int(x), int(y)
                previous = (x, y)
    return lengths


def net_kind(driver, driver_cell, sinks, cells):
    names = [name for name, _ in sinks]
    if driver is None or any(pin == "port" for _, pin in sinks):
        return "ports"
    if any(cells.get(name, "").startswith("fakeram_256x128") for name in names):
        return "write data and addresses into the banks"
    if driver_cell.startswith("fakeram_256x128") or re.search(r"u_cube\.g_bank\S*\.read_", driver):
        return "read buses from the banks"
    if len(sinks) >= 32:
        return "broadcast enables and selects"
    return "other nets"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF, for locations")
    parser.add_argument("--routed-def", help="routed DEF, for the layers of the buffered nets")
    parser.add_argument("--dbu", type=int, default=1000)
    parser.add_argument("--examples", type=int, default=0)
    parser.add_argument("--power", help="the sign-off's instance power table (power/instances.tsv)")
    args = parser.parse_args()

    outputs, cells, drives, loads = read_netlist(args.netlist)
    locations = read_locations(args.def_file)

    # Cells by step
    by_step = collections.Counter(step_of(name, cell) for name, cell in cells.items())
    by_step.pop(None, None)
    total = sum(by_step.values())
    print(f"census: {total} cells in {args.netlist}")
    for step, count in by_step.most_common():
        print(f"census: {count:7d}  {step}")

    if args.power:
        power, count = power_by_group(args.power)
        print(f"census: standard-cell power {sum(power.values()):.2f} mW by group: cells, mW")
        for group, value in power.most_common():
            print(f"census: {count[group]:7d} {value:7.3f}  {group}")

    # Buffer trees: each repair buffer is traced up through buffers to the net of the cell or port
    # that drives its tree, and down to the pins that the tree feeds
    driver_of = {net: name for name, nets in drives.items() for net in nets}
    input_of = collections.defaultdict(list)
    for net, items in loads.items():
        for name, pin in items:
            input_of[name].append(net)
    repair = [name for name in cells if step_of(name, cells[name]) in
              ("placer and setup repair buffers", "electrical repair buffers")]
    roots = collections.Counter()
    for name in repair:
        current = name
        for _ in range(256):
            net = input_of[current][0] if input_of[current] else None
            upstream = driver_of.get(net)
            if upstream is None or not BUFFER.match(cells[upstream]) or upstream not in cells:
                break
            current = upstream
        roots[net] += 1

    def sinks_of(net):
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if current.split("[")[0] in outputs:
                found.append((current, "port"))
            for name, pin in loads.get(current, []):
                if BUFFER.match(cells[name]):
                    pending.extend(drives.get(name, []))
                else:
                    found.append((name, pin))
        return found

    layers = read_layers(args.routed_def) if args.routed_def else {}
    kinds = collections.defaultdict(lambda: {"nets": 0, "buffers": 0, "sinks": 0, "span": 0.0,
                                             "layers": collections.Counter()})
    for net, count in roots.items():
        driver = driver_of.get(net)
        sinks = sinks_of(net)
        kind = net_kind(driver, cells.get(driver, ""), sinks, cells)
        points = [locations[name.lstrip("\\")] for name, pin in sinks if name.lstrip("\\") in locations]
        if driver and driver.lstrip("\\") in locations:
            points.append(locations[driver.lstrip("\\")])
        span = 0.0
        if points:
            xs = [x for x, _ in points]
            ys = [y for _, y in points]
            span = (max(xs) - min(xs) + max(ys) - min(ys)) / args.dbu
        entry = kinds[kind]
        if args.examples and entry["nets"] < args.examples:
            print(f"census: example {kind}: {net} from {driver} ({cells.get(driver)}), {count} buffers, "
                  f"{len(sinks)} sinks such as {sinks[:3]}")
        entry["nets"] += 1
        entry["buffers"] += count
        entry["sinks"] += len(sinks)
        entry["span"] += span
        # The tree's wires are the root net and every net that its buffers drive
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            entry["layers"].update(layers.get(current, {}))
            for name, pin in loads.get(current, []):
                if BUFFER.match(cells[name]):
                    pending.extend(drives.get(name, []))

    print("census: buffered nets by kind: nets, repair buffers, mean sinks, mean span (um), routed layers")
    for kind, entry in sorted(kinds.items(), key=lambda item: -item[1]["buffers"]):
        wire = sum(entry["layers"].values()) or 1
        layer_text = " ".join(f"{layer} {100.0 * length / wire:.0f}%" for layer, length in sorted(entry["layers"].items()))
        print(f"census: {kind:42s} {entry['nets']:6d} {entry['buffers']:7d} {entry['sinks'] / entry['nets']:7.1f} "
              f"{entry['span'] / entry['nets']:7.1f}  {layer_text}")


if __name__ == "__main__":
    main()
