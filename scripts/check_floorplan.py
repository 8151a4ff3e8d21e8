#!/usr/bin/env python3
"""Hold a placed DEF of gse and the layout settings to the floorplan and scan targets."""

import argparse
import fnmatch
import json
import re
import subprocess
import sys
from collections import defaultdict, deque
from pathlib import Path

# Targets that the settings do not carry
ASPECT_TOLERANCE = 0.01
MAX_UTILIZATION = 0.75
UTILIZATION_TOLERANCE = 0.01
MAX_SLVT_SHARE = 0.25
ROUTING_LIMIT = 7
BANK_MASTER = "fakeram_256x128"
# Standard-cell regions west of each bank column, by the number of columns
REGION_NAMES = {4: ("west", "channel_a", "centre", "channel_b"), 2: ("west", "channel")}
KERNEL_PATTERN = "kernel"
NOT_COUNTED = ("TAPCELL", "FILLER", "DECAP")
UNTURNED = {"N", "S", "FN", "FS"}
# Spare groups. A region may hold SPREAD_GROUPS plus SPREAD_SHARE of its share more or fewer groups than
# its share. Placement rounds each share to whole groups, and the clock tree and hold repair add cells
# unevenly afterwards: the west strip's share rose from 4.1 to 5.0 groups by the routed design, with
# the hold buffers of the input ports. A group's cells lie within GROUP_SPAN um of its centre.
SPREAD_GROUPS = 1.0
SPREAD_SHARE = 0.2
GROUP_SPAN = 6.0
TRUNK_BUFFER = re.compile(r"core_clk_\w+_buffer$")
SETTINGS = ("utilization", "aspect_ratio", "min_core_height", "keepout_size", "core_chains", "ring_chains",
            "signal_layers", "clock_layers", "first_stage_pattern", "grade1_signal_layers", "grade1_supply_layers", "tech_lef",
            "cell_lefs", "macro_lefs", "macro_halo", "hold_strip_width", "min_strip_height", "trunk_buffer",
            "spare_prefix", "spare_cells", "spare_tie", "spare_share_range", "spare_trunk_clearance")
# Settings that a derivative may add, with the value that the release takes without them
OPTIONAL_SETTINGS = {"bank_master_name": BANK_MASTER}


def read_settings(path):
    """Evaluate the Tcl settings file and return the values that the checks need."""
    script = f"source {{{path}}}\n" + "".join(
        f'puts "{name}\\t[set {name}]"\n' for name in SETTINGS) + "".join(
        f'if {{[info exists {name}]}} {{puts "{name}\\t${name}"}}\n' for name in OPTIONAL_SETTINGS)
    output = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    values = dict(line.split("\t", 1) for line in output.splitlines() if "\t" in line)
    for name in ("utilization", "aspect_ratio", "min_core_height", "keepout_size", "macro_halo", "hold_strip_width",
                 "min_strip_height", "spare_trunk_clearance"):
        values[name] = float(values[name])
    for name in ("core_chains", "ring_chains"):
        values[name] = int(values[name])
    for name in ("cell_lefs", "macro_lefs", "grade1_signal_layers", "grade1_supply_layers", "spare_cells"):
        values[name] = values[name].split()
    values["spare_share_range"] = [float(value) for value in values["spare_share_range"].split()]
    for name, default in OPTIONAL_SETTINGS.items():
        values.setdefault(name, default)
    return values


def read_lef(paths):
    """Masters: size in um, and pins with direction and the first port rectangle."""
    masters = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1", body, re.S | re.M):
                direction = re.search(r"DIRECTION (\w+)", pin_body)
                rect = re.search(r"RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", pin_body)
                pins[pin] = {"direction": direction.group(1) if direction else "INOUT",
                             "rect": [float(value) for value in rect.groups()] if rect else None}
            kind = re.search(r"^\s*CLASS (\w+)", body, re.M)
            masters[name] = {"width": float(size.group(1)), "height": float(size.group(2)), "pins": pins,
                             "class": kind.group(1) if kind else "CORE"}
        for name, width, height in re.findall(r"^SITE (\S+)\n.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            masters.setdefault("SITE " + name, {"width": float(width), "height": float(height)})
    return masters


def sections(text):
    """The named sections of a DEF, each as its statements."""
    found = {}
    for name, body in re.findall(r"^(COMPONENTS|PINS|BLOCKAGES|SPECIALNETS|NETS) \d+ ;\n(.*?)^END \1", text, re.S | re.M):
        found[name] = [statement.strip() for statement in re.split(r";\s*\n", body) if statement.strip()]
    return found


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design = {"units": units}
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die

    rows = []
    for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
        rows.append((int(x) / units, int(y) / units, (int(x) + int(count) * int(step)) / units))
    design["rows"] = rows

    parts = sections(text)
    components = {}
    for statement in parts.get("COMPONENTS", []):
        match = re.match(r"- (\S+) (\S+)", statement)
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        components[match.group(1)] = {
            "master": match.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }
    design["components"] = components

    pins = {}
    for statement in parts.get("PINS", []):
        name = re.match(r"- (\S+)", statement).group(1)
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", statement)
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        pins[name] = {
            "net": re.search(r"\+ NET (\S+)", statement).group(1),
            "direction": (re.search(r"\+ DIRECTION (\w+)", statement) or re.search("(INOUT)", "INOUT")).group(1),
            "special": "+ SPECIAL" in statement,
            "shapes": [(layer, *(((int(value) + int(place.group(2 + index % 2))) / units) for index, value in enumerate(box)))
                       for layer, *box in shapes] if place else [],
        }
    design["pins"] = pins

    blockages = []
    for statement in parts.get("BLOCKAGES", []):
        kind = "placement" if "PLACEMENT" in statement else re.search(r"LAYER (\S+)", statement).group(1)
        density = re.search(r"DENSITY ([\d.]+)", statement)
        for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
            blockages.append((kind, [int(value) / units for value in box], float(density.group(1)) if density else None))
    design["blockages"] = blockages

    design["special_shapes"] = list(route_shapes(parts.get("SPECIALNETS", []), units))
    design["signal_shapes"] = list(route_shapes(parts.get("NETS", []), units))

    for kind, part in (("nets", "NETS"), ("special_nets", "SPECIALNETS")):
        nets = {}
        for statement in parts.get(part, []):
            name = re.match(r"- (\S+)", statement).group(1)
            head = statement.split("+", 1)[0]
            nets[name] = re.findall(r"\( (\S+) (\S+) \)", head)
        design[kind] = nets
    return design


def route_shapes(statements, units):
    """(net, layer, box) for each wire and via of the routed statements."""
    for statement in statements:
        net = re.match(r"- (\S+)", statement).group(1)
        for segment in re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)|\bNEW\b", statement)[1:]:
            head = re.match(r"\s*(\w+)\s+(\d+)?", segment)
            if not head:
                continue
            layer = head.group(1)
            half = int(head.group(2) or 0) / 2
            points = []
            for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", segment):
                last = points[-1] if points else (0, 0)
                points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
            if not points:
                continue
            xs = [point[0] for point in points]
            ys = [point[1] for point in points]
            yield net, layer, [(min(xs) - half) / units, (min(ys) - half) / units,
                               (max(xs) + half) / units, (max(ys) + half) / units]
            via = re.search(r"\)\s+(VIA\S+|\S*via\S*)\s*$", segment.strip())
            if via:
                for level in re.findall(r"\d", re.sub(r"_.*", "", via.group(1)))[:2]:
                    yield net, f"M{level}", [xs[-1] / units, ys[-1] / units, xs[-1] / units, ys[-1] / units]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def contains(outer, inner, slack=1e-6):
    return (outer[0] - slack <= inner[0] and outer[1] - slack <= inner[1]
            and inner[2] <= outer[2] + slack and inner[3] <= outer[3] + slack)


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None


def footprint(component, master):
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


def pin_point(component, master, pin):
    """Absolute centre of a master pin's first rectangle, for the four unturned orientations."""
    x0, y0, x1, y1 = master["pins"][pin]["rect"]
    x, y = (x0 + x1) / 2, (y0 + y1) / 2
    if component["orient"] in ("FN", "S"):
        x = master["width"] - x
    if component["orient"] in ("FS", "S"):
        y = master["height"] - y
    return component["x"] + x, component["y"] + y


class Report:
    def __init__(self):
        self.failures = []

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures.append(name)


def check_outline(report, design, settings, masters):
    die = design["die"]
    rows = design["rows"]
    row_height = max(master["height"] for name, master in masters.items() if name.startswith("SITE "))
    core = [min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[1] for row in rows) + row_height]
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = width / height
    report.check("outline", abs(aspect - settings["aspect_ratio"]) <= ASPECT_TOLERANCE * settings["aspect_ratio"],
                 f"die {width:.3f} x {height:.3f} um, {aspect:.4f} wide to tall against {settings['aspect_ratio']}")
    core_height = core[3] - core[1]
    report.check("core height", core_height >= settings["min_core_height"] - 1e-6,
                 f"{core_height:.3f} um against at least {settings['min_core_height']}")

    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master is None or component["master"].startswith(("FILLER", "DECAP")):
            continue
        used += master["width"] * master["height"]
    utilization = used / core_area
    report.check("utilization", settings["utilization"] - UTILIZATION_TOLERANCE <= utilization <= MAX_UTILIZATION,
                 f"{100 * utilization:.1f}% of {core_area:.0f} um2 (cells, taps and macros), against a start of "
                 f"{100 * settings['utilization']:.0f}% and at most {100 * MAX_UTILIZATION:.0f}%")
    return core


def check_keepout(report, design, settings, masters):
    die = design["die"]
    size = settings["keepout_size"]
    keepout = [die[2] - size, die[3] - size, die[2], die[3]]
    inside = [name for name, component in design["components"].items()
              if component["x"] is not None and component["master"] in masters
              and overlaps(footprint(component, masters[component["master"]]), keepout)]
    report.check("keep-out cells", not inside,
                 f"{len(inside)} instances in the {size:g} um square at the northeast corner"
                 + (f", such as {inside[0]}" if inside else ""))

    shapes = [(net, layer) for net, layer, box in design["special_shapes"] + design["signal_shapes"]
              if layer_number(layer) is not None and layer_number(layer) <= ROUTING_LIMIT and overlaps(box, keepout)]
    shapes += [(name, layer) for name, pin in design["pins"].items() for layer, *box in pin["shapes"]
               if layer_number(layer) is not None and layer_number(layer) <= ROUTING_LIMIT and overlaps(box, keepout)]
    report.check("keep-out wires", not shapes,
                 f"{len(shapes)} shapes on M1 to M{ROUTING_LIMIT} in the keep-out"
                 + (f", such as {shapes[0][0]} on {shapes[0][1]}" if shapes else ""))

    blocked = {kind for kind, box, density in design["blockages"] if contains(box, keepout) and density is None}
    missing = [f"M{level}" for level in range(1, ROUTING_LIMIT + 1) if f"M{level}" not in blocked]
    missing += [] if "placement" in blocked else ["placement"]
    report.check("keep-out blockages", not missing,
                 "placement and M1 to M7 blockages cover it" if not missing else f"no blockage for {', '.join(missing)}")


def side_of(pin, die):
    sides = set()
    for layer, x0, y0, x1, y1 in pin["shapes"]:
        if abs(x0 - die[0]) < 1e-3:
            sides.add("west")
        if abs(x1 - die[2]) < 1e-3:
            sides.add("east")
        if abs(y0 - die[1]) < 1e-3:
            sides.add("south")
        if abs(y1 - die[3]) < 1e-3:
            sides.add("north")
    return sides.pop() if len(sides) == 1 else None


def expected_side(name):
    if name.startswith("tile_"):
        return "west"
    if name.startswith(("det_", "res_")):
        return "south"
    if name.startswith(("ring_", "scan_", "core_clk")) or name.endswith("_rst_n"):
        return "north"
    return None


def banks_of(design, bank_master):
    banks = {}
    for name, component in design["components"].items():
        if component["master"] != bank_master:
            continue
        digits = [number for number in re.findall(r"\d+", name) if re.fullmatch(r"[0-7]", number)]
        banks[int(digits[0]) if len(digits) == 1 else name] = (name, component)
    return banks


def check_pins(report, design, settings, masters):
    die = design["die"]
    size = settings["keepout_size"]
    wrong, in_keepout = [], []
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        side = side_of(pin, die)
        want = expected_side(name)
        if want is None or side != want:
            wrong.append(f"{name} on {side}, not {want}")
        for layer, x0, y0, x1, y1 in pin["shapes"]:
            if (side == "north" and x1 > die[2] - size) or (side == "east" and y1 > die[3] - size):
                in_keepout.append(name)
    report.check("pin sides", not wrong, f"{len(wrong)} pins off their side" + (f", such as {wrong[0]}" if wrong else ""))
    report.check("pins beside the keep-out", not in_keepout,
                 f"{len(in_keepout)} pins in the keep-out's span" + (f", such as {in_keepout[0]}" if in_keepout else ""))

    # The clock pin stands between the two middle bank columns: the centre, or the one channel.
    bank_master = settings["bank_master_name"]
    banks = banks_of(design, bank_master)
    edges = sorted({(box[0], box[2]) for box in (footprint(component, masters[bank_master])
                                                   for name, component in banks.values())})
    if len(edges) >= 2 and "core_clk" in design["pins"]:
        west = edges[len(edges) // 2 - 1][1]
        east = edges[len(edges) // 2][0]
        x = sum((shape[1] + shape[3]) / 2 for shape in design["pins"]["core_clk"]["shapes"]) / len(design["pins"]["core_clk"]["shapes"])
        report.check("clock pin", west <= x <= east, f"core_clk at x {x:.2f} um, centre from {west:.2f} to {east:.2f} um")


def check_macros(report, design, settings, masters):
    macros = {name: component for name, component in design["components"].items()
              if masters.get(component["master"], {}).get("class") == "BLOCK"}
    turned = [name for name, component in macros.items() if component["orient"] not in UNTURNED]
    report.check("macro turns", not turned, f"{len(turned)} of {len(macros)} macros turned by 90 degrees"
                 + (f", such as {turned[0]}" if turned else ""))

    bank_master = settings["bank_master_name"]
    banks = banks_of(design, bank_master)
    count = len(banks)
    if count < 2 or count % 2 or sorted(key for key in banks if isinstance(key, int)) != list(range(count)):
        report.check("banks", False, f"no bank index 0 to {max(count, 2) - 1} in {sorted(map(str, banks))}")
        return
    master = masters[bank_master]
    middle = (design["die"][1] + design["die"][3]) / 2
    faults = []
    for index, (name, component) in sorted(banks.items()):
        box = footprint(component, master)
        top = (box[1] + box[3]) / 2 > middle
        pins_east = index % 2 == 0
        want = {(False, False): "N", (True, False): "FS", (False, True): "FN", (True, True): "S"}[top, pins_east]
        if component["orient"] != want:
            faults.append(f"bank {index} is {component['orient']}, not {want}")
        clock_y = pin_point(component, master, "clk")[1]
        if (clock_y < (box[1] + box[3]) / 2) != top:
            faults.append(f"bank {index} has its clock pin away from the gap")
    # A pair faces one channel: level, and in neighbouring columns with nothing but the channel between.
    columns = sorted({footprint(component, master)[0] for name, component in banks.values()})
    for low in range(0, count, 2):
        west = footprint(banks[low][1], master)
        east = footprint(banks[low + 1][1], master)
        channel = east[0] - west[2]
        if (not 0 < channel or abs(west[1] - east[1]) > 1e-3
                or columns.index(east[0]) != columns.index(west[0]) + 1):
            faults.append(f"banks {low} and {low + 1} do not face one channel")
    report.check("bank orientation", not faults, "; ".join(faults) if faults else
                 "bottom row N/FN, top row FS/S, clock pins at the gap, pairs facing their channel")


def driver_map(design, masters):
    """net -> (instance, pin) that drives it, or ('PIN', port) for an input port."""
    drivers = {}
    for name, pin in design["pins"].items():
        if pin["direction"] == "INPUT":
            drivers[pin["net"]] = ("PIN", name)
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                continue
            master = masters.get(design["components"].get(instance, {}).get("master"))
            if master and master["pins"].get(pin, {}).get("direction") == "OUTPUT":
                drivers[net] = (instance, pin)
    return drivers


def passes_through(master_name):
    # Repair may buffer a data net with clock inverters (CKINVDC) too
    return re.match(r"(BUF|INV|CKINV|HB)", master_name) is not None


def check_scan(report, design, settings, masters, used=frozenset()):
    components = design["components"]
    nets = design["nets"]
    drivers = driver_map(design, masters)
    net_of = {}
    loads = defaultdict(list)
    for net, connections in nets.items():
        for instance, pin in connections:
            net_of[instance, pin] = net
            loads[net].append((instance, pin))

    def clock_port(net):
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None:
                return None
            instance, pin = driver
            if instance == "PIN":
                return pin
            master = components[instance]["master"]
            if master.startswith("ICG"):
                net = net_of.get((instance, "CLK"))
            elif re.match(r"(BUF|INV|CKINV|HB)", master):
                net = net_of.get((instance, "A"))
            else:
                return None
        return None

    all_flops = {name for name, component in components.items() if component["master"].startswith("SDFH")}
    spare_flops = {name for name in all_flops if name.startswith(settings["spare_prefix"]) and name not in used}
    flops = all_flops - spare_flops
    domain = {name: clock_port(net_of.get((name, "CLK"))) for name in all_flops}

    def launching_flop(net):
        for _ in range(8):
            driver = drivers.get(net)
            if driver is None or driver[0] == "PIN":
                return None
            master = components[driver[0]]["master"]
            if master.startswith(("SDFH", "DFF")):
                return driver[0]
            if not passes_through(master):
                return None
            net = net_of.get((driver[0], "A"))
        return None

    first_stages = {name for name in flops if fnmatch.fnmatchcase(name, settings["first_stage_pattern"])}
    for name in flops:
        launch = launching_flop(net_of.get((name, "D")))
        if launch is not None and clock_port(net_of.get((launch, "CLK"))) not in (None, domain[name]):
            first_stages.add(name)

    def next_targets(net):
        """Scan inputs and scan output ports that a net reaches through buffers and inverters."""
        found, queue, seen = [], deque([net]), set()
        while queue:
            current = queue.popleft()
            if current in seen or current is None:
                continue
            seen.add(current)
            for instance, pin in loads[current]:
                if instance == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("PORT", pin))
                    continue
                master = components[instance]["master"]
                if pin == "SI" and master.startswith("SDFH"):
                    found.append((instance, "SI"))
                elif pin == "A" and passes_through(master):
                    queue.append(net_of.get((instance, "Y")))
        return found

    count = settings["core_chains"] + settings["ring_chains"]
    chains, faults = [], []
    for index in range(count):
        port = f"scan_in[{index}]"
        if port not in design["pins"]:
            faults.append(f"no port {port}")
            continue
        chain, net, end = [], design["pins"][port]["net"], None
        while True:
            targets = next_targets(net)
            if len(targets) != 1:
                faults.append(f"chain {index} forks or stops after {len(chain)} flops ({len(targets)} next)")
                break
            instance, pin = targets[0]
            if instance == "PORT":
                end = pin
                break
            if instance in chain or len(chain) > len(flops):
                faults.append(f"chain {index} loops at {instance}")
                break
            chain.append(instance)
            net = net_of.get((instance, "QN"))
        if end is not None and end != f"scan_out[{index}]":
            faults.append(f"chain {index} ends on {end}")
        chains.append(chain)

    stitched = [name for chain in chains for name in chain]
    if len(stitched) != len(set(stitched)) or set(stitched) != flops:
        faults.append(f"{len(flops)} scan flops, {len(set(stitched))} of them in chains")
    for index, chain in enumerate(chains):
        want = "core_clk" if index < settings["core_chains"] else "ring_clk"
        others = [name for name in chain if domain[name] != want]
        if others:
            faults.append(f"chain {index} holds {len(others)} flops off {want}, such as {others[0]}")
        if chain and chain[-1] in first_stages:
            faults.append(f"chain {index} ends on the synchronizer first stage {chain[-1]}")
    core_lengths = [len(chain) for chain in chains[:settings["core_chains"]]]
    if core_lengths and max(core_lengths) - min(core_lengths) > max(1, 0.02 * sum(core_lengths) / len(core_lengths)):
        faults.append(f"core chains from {min(core_lengths)} to {max(core_lengths)} flops")

    enables = set()
    queue = deque([design["pins"].get("scan_en", {}).get("net")])
    seen = set()
    while queue:
        net = queue.popleft()
        if net is None or net in seen:
            continue
        seen.add(net)
        for instance, pin in loads[net]:
            if instance != "PIN" and pin == "A" and passes_through(components[instance]["master"]):
                queue.append(net_of.get((instance, "Y")))
            elif pin == "SE":
                enables.add(instance)
    unenabled = flops - enables
    if unenabled:
        faults.append(f"{len(unenabled)} scan flops off scan_en, such as {sorted(unenabled)[0]}")

    lengths = ", ".join(str(len(chain)) for chain in chains)
    used_flops = all_flops & used
    report.check("scan chains", not faults, "; ".join(faults[:4]) if faults else
                 f"{len(chains)} chains of {lengths} flops; {len(first_stages)} synchronizer first stages, none at an end; "
                 f"{len(spare_flops)} spare flops apart" + (f" and {len(used_flops)} used in the chains" if used else ""))
    return {"chained": set(stitched), "enables": enables, "domain": domain, "spare_flops": spare_flops}


def grown(box, margin):
    return [box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin]


def spare_layout(design, settings, masters):
    """Standard-cell regions and the places kept free of spares, found as the layout scripts find them."""
    components = design["components"]
    row_height = max(master["height"] for name, master in masters.items() if name.startswith("SITE "))
    rows = design["rows"]
    core = [min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[1] for row in rows) + row_height]
    halo = settings["macro_halo"]
    bank_master = settings["bank_master_name"]
    columns, bottom, top = {}, [], []
    for component in components.values():
        if component["master"] != bank_master:
            continue
        box = footprint(component, masters[bank_master])
        columns[box[0]] = (box[0], box[2])
        (bottom if component["orient"] in ("N", "FN") else top).append(box)
    columns = [columns[key] for key in sorted(columns)]
    if len(columns) not in REGION_NAMES or not bottom or not top:
        raise ValueError(f"{len(columns)} bank columns, {len(bottom)} banks below the gap and {len(top)} above it")
    bank_y0, gap_y0 = min(box[1] for box in bottom), max(box[3] for box in bottom)
    gap_y1, bank_y1 = min(box[1] for box in top), max(box[3] for box in top)
    gap_y = (gap_y0 + gap_y1) / 2

    north_strip = core[3] - bank_y1 >= settings["min_strip_height"]
    south_strip = bank_y0 - core[1] >= settings["min_strip_height"]
    y0 = bank_y0 if south_strip else core[1]
    y1 = bank_y1 if north_strip else core[3]
    regions, x0 = {}, core[0]
    for name, column in zip(REGION_NAMES[len(columns)], columns):
        regions[name] = [x0, y0, column[0], y1]
        x0 = column[1]
    regions["east"] = [x0, y0, core[2], gap_y]
    regions["north"] = [x0, gap_y, core[2], y1]
    if north_strip:
        regions["north_strip"] = [core[0], bank_y1, core[2], core[3]]
    if south_strip:
        regions["south_strip"] = [core[0], core[1], core[2], bank_y0]

    die = design["die"]
    size = settings["keepout_size"]
    zones = [("keep-out", [die[2] - size, die[3] - size, die[2], die[3]])]
    zones += [("row gap", [column[0] - halo, gap_y0, column[1] + halo, gap_y1]) for column in columns]
    # The trunk ends above the kernel memory where that stands at the gap, and else at the gap.
    trunk_y0 = None
    for name, component in components.items():
        master = masters.get(component["master"])
        if not master or master["class"] != "BLOCK":
            continue
        box = footprint(component, master)
        if component["orient"] in ("FN", "S"):
            zones.append(("hold strip", [box[2] + halo, box[1], box[2] + halo + settings["hold_strip_width"], box[3]]))
        else:
            zones.append(("hold strip", [box[0] - halo - settings["hold_strip_width"], box[1], box[0] - halo, box[3]]))
        if KERNEL_PATTERN in name:
            trunk_y0 = box[3] + halo + 1.0 if box[1] < gap_y < box[3] else gap_y
    shapes = design["pins"].get("core_clk", {}).get("shapes")
    if trunk_y0 is None or not shapes:
        raise ValueError("no kernel memory or no core_clk pin, so the trunk's path is unknown")
    pin_x = sum((shape[1] + shape[3]) / 2 for shape in shapes) / len(shapes)
    clearance = settings["spare_trunk_clearance"]
    zones.append(("trunk column", [pin_x - clearance, trunk_y0 - clearance,
                                   pin_x + masters[settings["trunk_buffer"]]["width"] + clearance, core[3]]))
    zones.append(("trunk branches", [core[0], gap_y - clearance, core[2], gap_y + clearance]))
    for name, component in components.items():
        if TRUNK_BUFFER.match(name) and component["x"] is not None:
            zones.append(("trunk buffer", grown(footprint(component, masters[component["master"]]), clearance)))
    return regions, zones


def region_of(regions, x, y):
    for name, (x0, y0, x1, y1) in regions.items():
        if x0 <= x < x1 and y0 <= y < y1:
            return name
    return None


def centre_of(box):
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def spare_role(master):
    return master.split("_")[0].lower()


def spare_groups(design, settings):
    """Spare instances by group number and role, and the spare names that follow no group pattern."""
    pattern = re.compile(re.escape(settings["spare_prefix"]) + r"(\d+)_(\w+)$")
    groups, strays = defaultdict(dict), []
    for name, component in design["components"].items():
        if not name.startswith(settings["spare_prefix"]):
            continue
        match = pattern.match(name)
        if match:
            groups[int(match.group(1))].setdefault(match.group(2), []).append(name)
        else:
            strays.append(name)
    return groups, strays


def read_used(path):
    """Instance names of a used-spares list, one a line, with # comments."""
    names = []
    for line in Path(path).read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        if line:
            names.append(line)
    return names


def check_used(report, design, settings, masters, listed):
    """Every listed cell is a spare of this layout and drives something."""
    components = design["components"]
    prefix = settings["spare_prefix"]
    net_size = {net: len(connections) for net, connections in design["nets"].items()}
    output_nets = defaultdict(list)
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance in components:
                info = masters.get(components[instance]["master"], {}).get("pins", {}).get(pin)
                if info and info["direction"] == "OUTPUT":
                    output_nets[instance].append(net)
    faults = [f"{name} is listed twice" for name in sorted({name for name in listed if listed.count(name) > 1})]
    for name in dict.fromkeys(listed):
        if name not in components:
            faults.append(f"{name} does not exist")
        elif not name.startswith(prefix):
            faults.append(f"{name} is not a spare")
        elif not any(net_size[net] > 1 for net in output_nets[name]):
            faults.append(f"{name} drives nothing")
    spares = [name for name in components if name.startswith(prefix)
              and components[name]["master"] in settings["spare_cells"]]
    used = {name for name in listed if name in components and name.startswith(prefix)}
    report.check("used spares", bool(listed) and not faults, "; ".join(faults[:4]) if faults else
                 f"{len(used)} spare cells used as design cells, {len(set(spares) - used)} of {len(spares)} left")
    return used


def check_spares(report, design, settings, masters, scan, used=None):
    components = design["components"]
    prefix = settings["spare_prefix"]
    mix = {spare_role(master): master for master in settings["spare_cells"]}
    tie_role = spare_role(settings["spare_tie"])
    groups, strays = spare_groups(design, settings)
    taken = used or set()
    # Used cells stay in their groups but count as design cells
    spares = sorted(name for name in components if name.startswith(prefix) and name not in taken)
    cells = [name for name in spares if components[name]["master"] in settings["spare_cells"]]
    ties = [name for name in spares if components[name]["master"].startswith("TIE")]
    placed = [name for name, component in components.items()
              if "_ASAP7_75t_" in component["master"] and not component["master"].startswith(("FILLER", "DECAP"))
              and (not name.startswith(prefix) or name in taken)]
    base = [name for name in placed if not components[name]["master"].startswith("TAPCELL")]

    # Count against the placed cells
    low, high = settings["spare_share_range"]
    share = len(cells) / len(placed) if placed else 0.0
    counted = f"{len(cells)} spare cells left, {len(taken)} used" if used is not None else f"{len(cells)} spare cells"
    report.check("spare count", bool(cells) and low <= share <= high,
                 f"{len(groups)} groups, {counted} and {len(ties)} tie cells; the spare cells are "
                 f"{100 * share:.2f}% of {len(placed)} standard cells with taps, without fill, "
                 f"against {100 * low:.1f}% to {100 * high:.1f}%")

    # Mix of each group, and its cells together
    faults = [f"{name} follows no group's pattern" for name in strays]
    for number, members in sorted(groups.items()):
        for role, master in list(mix.items()) + [(tie_role, settings["spare_tie"])]:
            names = members.get(role, [])
            if len(names) != 1:
                faults.append(f"group {number} has {len(names)} {role}")
            elif components[names[0]]["master"] != master:
                faults.append(f"{names[0]} is a {components[names[0]]['master']}, not a {master}")
        for role in set(members) - set(mix) - {tie_role}:
            faults.append(f"group {number} holds a {role}")
        points = [centre_of(footprint(components[name], masters[components[name]["master"]]))
                  for names in members.values() for name in names if components[name]["x"] is not None]
        if len(points) < sum(len(names) for names in members.values()):
            faults.append(f"group {number} has unplaced cells")
        elif points:
            x = sum(point[0] for point in points) / len(points)
            y = sum(point[1] for point in points) / len(points)
            if max(abs(point[0] - x) + abs(point[1] - y) for point in points) > GROUP_SPAN:
                faults.append(f"group {number} spreads over more than {GROUP_SPAN:g} um")
    report.check("spare groups", bool(groups) and not faults, "; ".join(faults[:4]) if faults else
                 f"every group holds {', '.join(settings['spare_cells'])} and one {settings['spare_tie']}, "
                 f"within {GROUP_SPAN:g} um of its centre")

    # Spread over the regions in proportion to their cells
    try:
        regions, zones = spare_layout(design, settings, masters)
    except ValueError as error:
        report.check("spare spread", False, str(error))
        report.check("spare places", False, str(error))
        return
    base_by_region = defaultdict(int)
    for name in base:
        component = components[name]
        if component["x"] is not None:
            region = region_of(regions, *centre_of(footprint(component, masters[component["master"]])))
            base_by_region[region] += 1
    groups_by_region = defaultdict(int)
    for members in groups.values():
        points = [centre_of(footprint(components[name], masters[components[name]["master"]]))
                  for names in members.values() for name in names if components[name]["x"] is not None]
        if points:
            groups_by_region[region_of(regions, sum(point[0] for point in points) / len(points),
                                       sum(point[1] for point in points) / len(points))] += 1
    counted = sum(base_by_region[name] for name in regions)
    faults, shares = [], []
    for name in regions:
        expected = len(groups) * base_by_region[name] / counted if counted else 0.0
        found = groups_by_region[name]
        shares.append(f"{name} {found} for {expected:.1f}")
        if abs(found - expected) > SPREAD_GROUPS + SPREAD_SHARE * expected or (base_by_region[name] and not found):
            faults.append(f"{name} holds {found} groups for a share of {expected:.1f}")
    if groups_by_region[None]:
        faults.append(f"{groups_by_region[None]} groups outside every region")
    report.check("spare spread", bool(groups) and not faults,
                 ("; ".join(faults) if faults else "groups by region against their cells' share") + f" ({', '.join(shares)})")

    # Places kept free
    inside = defaultdict(list)
    for name in spares:
        component = components[name]
        if component["x"] is None:
            continue
        box = footprint(component, masters[component["master"]])
        for kind, zone in zones:
            if overlaps(box, zone):
                inside[kind].append(name)
    kinds = ["keep-out", "row gap", "hold strip", "trunk column", "trunk branches", "trunk buffer"]
    counts = {kind: sum(1 for zone_kind, _ in zones if zone_kind == kind) for kind in kinds}
    report.check("spare places", not inside,
                 "; ".join(f"{len(names)} in a {kind}, such as {names[0]}" for kind, names in inside.items()) if inside else
                 f"none in the keep-out, the {counts['row gap']} row gaps or the {counts['hold strip']} hold strips, and none "
                 f"within {settings['spare_trunk_clearance']:g} um of the trunk's column, its branch line or its "
                 f"{counts['trunk buffer']} placed buffers")

    # Inputs on tie cells, outputs open
    net_of = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            net_of[instance, pin] = net
    rails = {(instance, pin): net for net, connections in design["special_nets"].items() for instance, pin in connections}
    drivers = driver_map(design, masters)
    faults = []
    for name in cells:
        for pin, info in masters[components[name]["master"]]["pins"].items():
            if info["direction"] == "INPUT":
                net = net_of.get((name, pin))
                driver = drivers.get(net)
                if (name, pin) in rails:
                    faults.append(f"{name} {pin} on the rail {rails[name, pin]}")
                elif net is None:
                    faults.append(f"{name} {pin} on no net")
                elif driver is None or driver[0] == "PIN" or not components[driver[0]]["master"].startswith("TIE"):
                    faults.append(f"{name} {pin} on {net}, which no tie cell drives")
            elif info["direction"] == "OUTPUT" and len(design["nets"].get(net_of.get((name, pin)), [])) > 1:
                faults.append(f"{name} {pin} drives {net_of[name, pin]}")
    report.check("spare pins", bool(cells) and not faults, f"{'; '.join(faults[:4])} ({len(faults)} pins)" if faults else
                 f"every input of the {len(cells)} spare cells on a tie cell's output, every output open")

    # Spare flops off the chains, scan_en and the clocks
    flops = sorted(scan["spare_flops"])
    faults = [f"{name} in a chain" for name in flops if name in scan["chained"]]
    faults += [f"{name} on scan_en" for name in flops if name in scan["enables"]]
    faults += [f"{name} clocked from {scan['domain'][name]}" for name in flops if scan["domain"].get(name)]
    # A used flop is a scan flop like any other
    used_flops = sorted(name for name in taken if name in scan["domain"])
    faults += [f"used {name} on no chain" for name in used_flops if name not in scan["chained"]]
    faults += [f"used {name} off scan_en" for name in used_flops if name not in scan["enables"]]
    faults += [f"used {name} on no clock" for name in used_flops if not scan["domain"][name]]
    report.check("spare flops", bool(flops) and not faults, "; ".join(faults[:4]) if faults else
                 f"{len(flops)} spare flops, none in a chain, on scan_en or on a clock"
                 + (f"; {len(used_flops)} used, each in a chain, on scan_en and clocked" if used is not None else ""))


def check_layers(report, design, settings):
    allowed = [layer_number(name) for name in settings["grade1_signal_layers"]]
    faults = []
    for kind in ("signal_layers", "clock_layers"):
        low, high = (layer_number(name) for name in settings[kind].split("-"))
        if low < allowed[0] or high > allowed[1]:
            faults.append(f"{kind} {settings[kind]} outside M{allowed[0]} to M{allowed[1]}")
    high_wires = [net for net, layer, box in design["signal_shapes"]
                  if layer_number(layer) is not None and layer_number(layer) > allowed[1]]
    if high_wires:
        faults.append(f"{len(high_wires)} signal wires above M{allowed[1]}, such as on {high_wires[0]}")
    high_pins = [name for name, pin in design["pins"].items() if not pin["special"]
                 for layer, *box in pin["shapes"] if layer_number(layer) > allowed[1]]
    if high_pins:
        faults.append(f"signal pins above M{allowed[1]}, such as {high_pins[0]}")
    supply = [layer for layer in settings["grade1_supply_layers"]]
    report.check("routing layers", not faults, "; ".join(faults) if faults else
                 f"signals {settings['signal_layers']}, clocks {settings['clock_layers']}, "
                 f"within M{allowed[0]} to M{allowed[1]}; {' and '.join(supply)} for supplies only")


def check_flavours(report, design):
    counted = [component["master"] for component in design["components"].values()
               if "_ASAP7_75t_" in component["master"] and not component["master"].startswith(NOT_COUNTED)]
    slvt = sum(1 for master in counted if master.endswith("_SL"))
    share = slvt / len(counted) if counted else 0.0
    report.check("SLVT share", share <= MAX_SLVT_SHARE,
                 f"{slvt} of {len(counted)} standard cells, {100 * share:.1f}% against at most {100 * MAX_SLVT_SHARE:.0f}%")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--json", help="write the verdicts here")
    parser.add_argument("--used-spares", help="list of the spare cells that an ECO uses, which count as design cells")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    masters = read_lef([*settings["cell_lefs"], *settings["macro_lefs"]])
    design = read_def(args.def_path)
    report = Report()
    used = None
    if args.used_spares:
        try:
            listed = read_used(args.used_spares)
        except OSError as error:
            report.check("used spares", False, f"cannot read {args.used_spares}: {error.strerror}")
            listed = None
        used = set() if listed is None else check_used(report, design, settings, masters, listed)
    check_outline(report, design, settings, masters)
    check_keepout(report, design, settings, masters)
    check_pins(report, design, settings, masters)
    check_macros(report, design, settings, masters)
    scan = check_scan(report, design, settings, masters, used or frozenset())
    check_spares(report, design, settings, masters, scan, used)
    check_layers(report, design, settings)
    check_flavours(report, design)

    if args.json:
        Path(args.json).write_text(json.dumps({"failed": report.failures}, indent=1))
    print(f"check_floorplan: {'FAIL' if report.failures else 'PASS'} ({len(report.failures)} failed)")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
