#!/usr/bin/env python3
"""Clock trunk wire of a routed DEF of gse by layer, held to the trunk layers."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import footprint, read_lef, read_settings, sections  # noqa: E402

CLOCK_PORTS = ("core_clk", "ring_clk")
PASS_THROUGH = re.compile(r"^(BUF|INV|CKINV|HB)")
CLOCK_GATE = re.compile(r"^ICG")
TRUNK_LAYERS = ("M6", "M7")
MAX_LOWER_RUN_UM = 3.0


def read_design(path):
    """Components, pins and the connections and wire segments of each net."""
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    parts = sections(text)
    components = {}
    for statement in parts.get("COMPONENTS", []):
        match = re.match(r"- (\S+) (\S+)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if place:
            components[match.group(1)] = {"master": match.group(2), "x": int(place.group(1)) / units,
                                          "y": int(place.group(2)) / units, "orient": place.group(3)}
    ports = {}
    for statement in parts.get("PINS", []):
        name = re.match(r"- (\S+)", statement).group(1)
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", statement)
        shape = re.search(r"\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        if place and shape:
            x, y = int(place.group(1)), int(place.group(2))
            box = [int(value) for value in shape.groups()]
            ports[name] = [(x + box[0]) / units, (y + box[1]) / units, (x + box[2]) / units, (y + box[3]) / units]
    nets = {}
    for statement in parts.get("NETS", []):
        name = re.match(r"- (\S+)", statement).group(1)
        head, _, routing = statement.partition("+ ROUTED")
        nets[name] = {"pins": re.findall(r"\( (\S+) (\S+) \)", head.split("+", 1)[0]),
                      "segments": list(segments_of(routing, units)) if routing else []}
    return components, ports, nets


def segments_of(routing, units):
    """(layer, x0, y0, x1, y1) for each straight piece of wire; vias and patches have no length."""
    for piece in re.split(r"\bNEW\b", routing):
        tokens = re.findall(r"\([^)]*\)|\S+", piece)
        if not tokens:
            continue
        layer = tokens[0]
        last = None
        skip = False
        for token in tokens[1:]:
            if skip:
                skip = False
            elif token in ("RECT", "MASK"):
                skip = True
            elif token.startswith("("):
                values = token.strip("()").split()
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                if last is not None and (x, y) != last:
                    yield (layer, last[0] / units, last[1] / units, x / units, y / units)
                last = (x, y)


def clock_nets(components, nets, masters):
    """Nets of each clock network and, for each, whether it reaches a clock pin of a register, gate or macro."""
    loads_of = defaultdict(list)
    for name, net in nets.items():
        for instance, pin in net["pins"]:
            if instance != "PIN":
                loads_of[name].append((instance, pin))
    net_of_pin = {(instance, pin): name for name, net in nets.items() for instance, pin in net["pins"]}
    found = {}
    for port in CLOCK_PORTS:
        queue = [name for name, net in nets.items() if ("PIN", port) in net["pins"]]
        while queue:
            name = queue.pop()
            if name in found:
                continue
            sinks = 0
            for instance, pin in loads_of[name]:
                master = components.get(instance, {}).get("master", "")
                direction = masters.get(master, {}).get("pins", {}).get(pin, {}).get("direction", "INPUT")
                if direction != "INPUT":
                    continue
                if PASS_THROUGH.match(master):
                    output = next((net_of_pin[(instance, out)] for out in ("Y",) if (instance, out) in net_of_pin), None)
                    if output:
                        queue.append(output)
                elif CLOCK_GATE.match(master) and pin == "CLK":
                    sinks += 1
                    output = net_of_pin.get((instance, "GCLK"))
                    if output:
                        queue.append(output)
                else:
                    sinks += 1
            found[name] = {"clock": port, "trunk": sinks == 0}
    return found


def clipped_length(segment, boxes):
    """Length of a straight segment outside the given boxes."""
    layer, x0, y0, x1, y1 = segment
    length = abs(x1 - x0) + abs(y1 - y0)
    if length == 0:
        return 0.0
    cuts = []
    for bx0, by0, bx1, by1 in boxes:
        if x0 == x1 and bx0 <= x0 <= bx1:
            low, high = max(min(y0, y1), by0), min(max(y0, y1), by1)
        elif y0 == y1 and by0 <= y0 <= by1:
            low, high = max(min(x0, x1), bx0), min(max(x0, x1), bx1)
        else:
            continue
        if high > low:
            cuts.append((low, high))
    covered = 0.0
    end = None
    for low, high in sorted(cuts):
        if end is None or low > end:
            covered += high - low
            end = high
        elif high > end:
            covered += high - end
            end = high
    return length - covered


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", default="build/final/gse.def")
    parser.add_argument("--settings", default="flow/settings.tcl")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    masters = read_lef([settings["tech_lef"]] + settings["cell_lefs"] + settings["macro_lefs"])
    components, ports, nets = read_design(args.def_path)
    network = clock_nets(components, nets, masters)

    by_layer = defaultdict(lambda: defaultdict(float))
    offending = []
    trunk_count = defaultdict(int)
    for name, info in network.items():
        if not info["trunk"]:
            continue
        trunk_count[info["clock"]] += 1
        # Pin access: wire inside the cells and port pins that the net connects
        boxes = [footprint(components[instance], masters[components[instance]["master"]])
                 for instance, pin in nets[name]["pins"]
                 if instance in components and components[instance]["master"] in masters]
        boxes += [ports[pin] for instance, pin in nets[name]["pins"] if instance == "PIN" and pin in ports]
        for segment in nets[name]["segments"]:
            length = abs(segment[3] - segment[1]) + abs(segment[4] - segment[2])
            by_layer[info["clock"]][segment[0]] += length
            if segment[0] not in TRUNK_LAYERS:
                outside = clipped_length(segment, boxes)
                if outside > MAX_LOWER_RUN_UM:
                    offending.append((outside, name, segment))

    for clock in CLOCK_PORTS:
        layers = by_layer[clock]
        total = sum(layers.values())
        listing = ", ".join(f"{layer} {layers[layer]:.1f}" for layer in sorted(layers, key=lambda item: int(item[1:])))
        print(f"trunk {clock}: {trunk_count[clock]} nets above the last buffer level, {total:.1f} um of wire ({listing or 'none'})")
        if total:
            upper = sum(length for layer, length in layers.items() if layer in TRUNK_LAYERS)
            print(f"trunk {clock}: {100 * upper / total:.1f}% of it on {' and '.join(TRUNK_LAYERS)}")
    for outside, name, (layer, x0, y0, x1, y1) in sorted(offending, reverse=True)[:10]:
        print(f"trunk FAIL {name}: {outside:.1f} um of {layer} outside pin access, from ({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f})")
    passed = not offending and sum(trunk_count.values()) > 0
    print(f"trunk report: {'PASS' if passed else 'FAIL'}, {len(offending)} segments below "
          f"{TRUNK_LAYERS[0]} longer than {MAX_LOWER_RUN_UM:g} um outside pin access")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
