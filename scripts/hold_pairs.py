#!/usr/bin/env python3
"""Clock arrivals by clock source, and the hold buffers on flop D pins by launching and capturing source."""

import argparse
import collections
import csv
import re
import statistics
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from hold_cells import read_netlist  # noqa: E402

TAP = re.compile(r"core_clk_tap_(\w+?)_(?:delay_\d+_)?buffer$")


def plain(name):
    return name.replace("\\", "").strip()


def clock_source(chain):
    """Kind of source, the cell that drives the pin, the gate or tap its tree hangs on, and every gate above."""
    links = [(plain(name), master) for name, master in (link.rsplit(":", 1) for link in chain.split(" < "))]
    gates = tuple(name for name, master in links if master.startswith("ICG"))
    leaf, master = links[0]
    if master.startswith("ICG"):
        return "direct gate", leaf, leaf, gates
    for name, master in links[1:]:
        if master.startswith("ICG"):
            return "gate tree", leaf, name, gates
        if TAP.match(name):
            return "tap tree", leaf, "tap " + TAP.match(name).group(1), gates
        if master == "port":
            return "port tree", leaf, name, gates
    return "other", leaf, links[-1][0], gates


def read_registers(path):
    registers = {}
    with open(path) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            kind, leaf, root, gates = clock_source(row["chain"])
            early, late = float(row["early"]), float(row["late"])
            registers[plain(row["pin"])] = {
                "master": row["master"], "kind": kind, "leaf": leaf, "root": root, "gates": gates,
                "clock": row["chain"].rsplit(" < ", 1)[-1].split(":")[0], "early": early, "middle": (early + late) / 2}
    return registers


def delayed_pins(netlist):
    """Flop D pins behind each hold buffer that delays nothing but flop D pins."""
    _, cells, drives, loads = read_netlist(netlist)
    found = collections.defaultdict(list)
    for name in (name for name in cells if re.fullmatch(r"hold\d+", name)):
        pending, seen, reached = list(drives.get(name, [])), set(), set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in loads.get(net, []):
                if cells[load].startswith(("BUF", "HB")):
                    pending.extend(drives.get(load, []))
                else:
                    reached.add(plain(load) + "/" + pin if cells[load].startswith(("SDFH", "DFF")) and pin == "D" else "")
        if reached and "" not in reached:
            for pin in reached:
                found[pin].append(name)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tables", required=True, help="folder of scripts/clock_pairs.tcl's tables")
    parser.add_argument("--netlist", required=True)
    args = parser.parse_args()

    registers = read_registers(Path(args.tables) / "registers.tsv")
    flops = {pin: info for pin, info in registers.items() if not info["master"].startswith("fakeram")}

    # Arrival spread of each clock, by source and by the number of gates above the flop
    for clock in sorted({info["clock"] for info in flops.values()}):
        chosen = sorted((info["middle"], pin) for pin, info in flops.items() if info["clock"] == clock)
        times = [time for time, _ in chosen]
        print(f"{clock}: {len(chosen)} flops, {times[0]:.1f} to {times[-1]:.1f} ps midway, spread {times[-1] - times[0]:.1f} ps, "
              f"1% and 99% at {times[len(times) // 100]:.1f} and {times[-1 - len(times) // 100]:.1f} ps")
        for label, (time, pin) in (("earliest", chosen[0]), ("latest", chosen[-1])):
            info = flops[pin]
            print(f"  {label} {pin} at {time:.1f} ps, {info['kind']} on {info['root']}, gates {' < '.join(info['gates']) or 'none'}")
        groups = collections.defaultdict(list)
        for time, pin in chosen:
            groups[(len(flops[pin]["gates"]), flops[pin]["kind"])].append(time)
        for (depth, kind), values in sorted(groups.items()):
            print(f"  {depth} gates, {kind:11s} {len(values):6d} flops, {min(values):.1f} to {max(values):.1f} ps, "
                  f"mean {statistics.mean(values):.1f}")
        for label, tail in (("earliest", chosen[:len(chosen) // 100]), ("latest", chosen[-(len(chosen) // 100):])):
            roots = collections.Counter(flops[pin]["gates"][-1] if flops[pin]["gates"] else flops[pin]["root"] for _, pin in tail)
            print(f"  {label} 1% by outer gate or tap: " + ", ".join(f"{name} {count}" for name, count in roots.most_common(4)))

    # Hold buffers on flop D pins by the sources of the worst hold path
    delayed = delayed_pins(args.netlist)
    groups = collections.defaultdict(lambda: {"pins": 0, "buffers": 0, "skews": [], "offsets": [], "slacks": []})
    pairs = collections.Counter()
    with open(Path(args.tables) / "hold_paths.tsv") as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            endpoint = plain(row["endpoint"])
            if endpoint not in delayed:
                continue
            start = plain(row["startpoint"])
            capture = registers.get(plain(row["capture_pin"]))
            launch = registers.get(re.sub(r"/(QN|Q)$", "/CLK", start)) or registers.get(start.rsplit("/", 1)[0] + "/clk")
            if launch is None:
                key, source = "input port -> " + capture["kind"], "port " + re.sub(r"\[\d+\]$", "", start)
            else:
                key = ("SRAM" if launch["master"].startswith("fakeram") else launch["kind"]) + " -> " + capture["kind"]
                source = launch["root"] if not launch["master"].startswith("fakeram") else "SRAM " + start.split("/")[0]
            group = groups[key]
            group["pins"] += 1
            group["buffers"] += len(delayed[endpoint])
            group["slacks"].append(float(row["slack"]))
            if launch is not None:
                group["skews"].append(float(row["capture_delay"]) + float(row["crpr"]) - launch["early"])
                group["offsets"].append(capture["middle"] - launch["middle"])
            pairs[(source, capture["root"])] += len(delayed[endpoint])

    print(f"hold buffers on flop D pins: {sum(len(names) for names in delayed.values())} on {len(delayed)} D pins")
    print("  launch -> capture, buffers, D pins, hold skew after CRPR, midway arrival difference, hold slack now (ps, medians)")
    for key, group in sorted(groups.items(), key=lambda item: -item[1]["buffers"]):
        skew = f"{statistics.median(group['skews']):6.1f}" if group["skews"] else "     -"
        offset = f"{statistics.median(group['offsets']):6.1f}" if group["offsets"] else "     -"
        print(f"  {key:28s} {group['buffers']:5d} {group['pins']:5d} {skew} {offset} "
              f"{statistics.median(group['slacks']):6.1f} (least {min(group['slacks']):.1f})")
    print("  the largest launch and capture gate or tap pairs")
    for (source, root), count in pairs.most_common(12):
        print(f"  {count:5d}  {source} -> {root}")


if __name__ == "__main__":
    main()
