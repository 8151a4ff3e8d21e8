#!/usr/bin/env python3
"""Maps the ECO 2 patch onto spare cells of the routed database and checks it against the new synthesis."""

import argparse
import re
import sys
import time

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from netlist import Library, Netlist  # noqa: E402
from simulate import Design  # noqa: E402

# Spare cell of each kind that the patch names, by the master's name in the group
KINDS = {
    "INV": ("invx1", "invx2"),
    "NAND2": ("nand2x1",),
    "NOR2": ("nor2x1",),
    "AOI21": ("aoi21x1",),
    "OAI21": ("oai21x1",),
    "BUF": ("bufx2",),
    "SDFH": ("sdfhx1",),
}
OUTPUT = {"INV": "Y", "NAND2": "Y", "NOR2": "Y", "AOI21": "Y", "OAI21": "Y", "BUF": "Y", "SDFH": "QN"}
SPARE_RE = re.compile(r"spare_(\d+)_(\w+)$")


def read_patch(path):
    clusters = []
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        if words[0] == "cluster":
            fields = dict(word.split("=", 1) for word in words[2:])
            clusters.append({"name": words[1], "group": int(fields["group"]) if "group" in fields else None,
                             "gates": [], "moves": [], "flops": []})
            continue
        if not clusters:
            sys.exit(f"derive: {path}:{number}: a cluster must come first")
        cluster = clusters[-1]
        if words[0] == "gate":
            pins = dict(word.split("=", 1) for word in words[3:])
            cluster["gates"].append({"name": words[1], "kind": words[2], "pins": pins})
        elif words[0] == "move":
            instance, pin = words[1].rsplit("/", 1)
            cluster["moves"].append({"instance": instance, "pin": pin, "to": words[2]})
        elif words[0] == "flop":
            fields = dict(word.split("=", 1) for word in words[2:])
            before, after = fields["chain"].split(",")
            cluster["flops"].append({"name": words[1], "kind": "SDFH", "register": fields["register"],
                                     "pins": {"D": fields["D"]}, "before": before, "after": after})
        else:
            sys.exit(f"derive: {path}:{number}: not read: {line}")
    return clusters


def read_placement(path):
    """Instance origins from the DEF, in um."""
    places = {}
    units = 1000
    inside = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                name = match.group(1).replace("\\", "")
                places[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
    return places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="routed netlist of release 2.0")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of release 2.0")
    parser.add_argument("--new", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--patch", required=True, help="the gate-level patch")
    parser.add_argument("--words", type=int, default=65536, help="random words of every leaf")
    parser.add_argument("--edits", required=True, help="connections for the layout stage")
    parser.add_argument("--used", required=True, help="spare cells that the patch uses")
    args = parser.parse_args()
    start = time.time()

    library = Library(args.liberty)
    netlist = Netlist(args.base)
    drivers, loads = netlist.drivers_and_loads(library)
    places = read_placement(args.def_path)
    clusters = read_patch(args.patch)

    # Free spares by group and name
    groups = {}
    for name, cell in netlist.cells.items():
        match = SPARE_RE.match(name)
        if match and not cell.startswith("TIE"):
            groups.setdefault(int(match.group(1)), {})[match.group(2)] = name
    spares = {name for group in groups.values() for name in group.values()}

    def reference(text, outputs):
        if text.startswith("@"):
            return outputs[text[1:]]
        if text.startswith("net:"):
            net = text[4:]
            if net not in drivers:
                sys.exit(f"derive: net {net} is not in the base netlist")
            return net
        instance, pin = text.rsplit("/", 1)
        net = netlist.pins.get(instance, {}).get(pin)
        if net is None:
            sys.exit(f"derive: {text} is not a connected pin of the base netlist")
        return net

    def centre(nets):
        points = []
        for net in nets:
            for instance, _ in [drivers.get(net, ("port", None))] + loads.get(net, []):
                if instance in places and instance not in spares:
                    points.append(places[instance])
        if not points:
            return None
        return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    # Nets of each patch output, named after the gate
    outputs = {}
    for cluster in clusters:
        for item in cluster["gates"] + cluster["flops"]:
            outputs[item["name"]] = f"eco2_{item['name']}"

    # Spares: the group nearest the cluster's cells that holds every kind the cluster needs
    used = {}
    edits = []
    changed_nets = set()
    for cluster in clusters:
        items = cluster["gates"] + cluster["flops"]
        wanted = []
        for item in items:
            nets = [reference(text, outputs) for text in item["pins"].values() if not text.startswith("@")]
            nets += [reference(move["instance"] + "/" + move["pin"], outputs) for move in cluster["moves"]
                     if move["to"] == "@" + item["name"]]
            if item["kind"] == "SDFH":
                nets += [netlist.pins[item["before"]]["QN"], netlist.pins[item["after"]]["SI"]]
            wanted.append((item, centre(nets)))
        best = None
        for number, group in sorted(groups.items()):
            if cluster["group"] is not None and number != cluster["group"]:
                continue
            taken = set()
            cost = 0.0
            for item, point in wanted:
                choices = [group[kind] for kind in KINDS[item["kind"]] if kind in group and group[kind] not in taken
                           and group[kind] not in used.values()]
                if not choices:
                    cost = None
                    break
                taken.add(choices[0])
                if point is not None:
                    x, y = places[choices[0]]
                    cost += abs(x - point[0]) + abs(y - point[1])
            if cost is not None and (best is None or cost < best[0]):
                best = (cost, number)
        if best is None:
            sys.exit(f"derive: no spare group holds every kind that cluster {cluster['name']} needs")
        group = groups[best[1]]
        for item, point in wanted:
            choice = next(group[kind] for kind in KINDS[item["kind"]] if kind in group and group[kind] not in used.values())
            used[item["name"]] = choice
            distance = "" if point is None else \
                f", {abs(places[choice][0] - point[0]) + abs(places[choice][1] - point[1]):.1f} um from its nets' cells"
            print(f"derive: {cluster['name']}: {item['kind']} {item['name']} on {choice}{distance}")

    # The patch on the netlist: spare inputs leave their tie nets
    for cluster in clusters:
        for item in cluster["gates"] + cluster["flops"]:
            instance = used[item["name"]]
            pins = netlist.pins[instance]
            for pin, net in pins.items():
                if net is not None and not library.is_output(netlist.cells[instance], pin):
                    changed_nets.add(net)
            for pin in list(pins):
                if not library.is_output(netlist.cells[instance], pin):
                    pins[pin] = None
            for pin, text in item["pins"].items():
                pins[pin] = reference(text, outputs)
            pins[OUTPUT[item["kind"]]] = outputs[item["name"]]
            if item["kind"] == "SDFH":
                # Clock leaf and scan enable of the chain neighbours, and the place between them
                before, after = netlist.pins[item["before"]], netlist.pins[item["after"]]
                if before["CLK"] != after["CLK"]:
                    sys.exit(f"derive: {item['before']} and {item['after']} are on different clock leaves")
                if after["SI"] != before["QN"]:
                    sys.exit(f"derive: {item['after']} does not follow {item['before']} in its chain")
                pins["CLK"] = before["CLK"]
                here = places[instance]
                nearest = min((item["before"], item["after"]),
                              key=lambda name: abs(places[name][0] - here[0]) + abs(places[name][1] - here[1]))
                pins["SE"] = netlist.pins[nearest]["SE"]
                pins["SI"] = before["QN"]
                after["SI"] = outputs[item["name"]]
                edits.append(f"connect {item['after']} SI {outputs[item['name']]}")
                print(f"derive: {instance} on clock leaf {pins['CLK']}, scan enable {pins['SE']} (as {nearest}), "
                      f"chained after {item['before']} and before {item['after']}")
            for pin, net in sorted(pins.items()):
                if net is None:
                    sys.exit(f"derive: pin {pin} of {instance} is left open")
                if net is not None:
                    edits.append(f"connect {instance} {pin} {net}")
                    changed_nets.add(net)
        for move in cluster["moves"]:
            pins = netlist.pins[move["instance"]]
            changed_nets.add(pins[move["pin"]])
            pins[move["pin"]] = reference(move["to"], outputs)
            changed_nets.add(pins[move["pin"]])
            edits.append(f"connect {move['instance']} {move['pin']} {pins[move['pin']]}")

    # The patched netlist against the new synthesis, endpoint by endpoint
    new_netlist = Netlist(args.new)
    held = {"scan_en": 0}
    flops = {used[flop["name"]]: flop["register"] for cluster in clusters for flop in cluster["flops"]}
    unused = {name for name in netlist.cells if name.startswith("spare_") and name not in flops}
    for register in flops.values():
        if register not in new_netlist.cells:
            sys.exit(f"derive: register {register} is not in the new synthesis")
    base_design = Design(Netlist(args.base), library, args.words, held, skip=[n for n in netlist.cells if n.startswith("spare_")])
    patched = Design(netlist, library, args.words, held, aliases=flops, skip=unused)
    new = Design(new_netlist, library, args.words, held)
    base_ends = base_design.endpoints()
    patched_ends = patched.endpoints()
    new_ends = new.endpoints()
    before = sorted(key for key in new_ends if base_ends.get(key) != new_ends[key])
    after = sorted(key for key in set(new_ends) | set(patched_ends) if patched_ends.get(key) != new_ends.get(key))
    print(f"derive: {len(new_ends)} endpoints of the new synthesis on {args.words} random words; "
          f"{len(before)} differ from release 2.0, {len(after)} from the patched netlist")
    for key in before:
        print(f"derive: differs before the patch: {key[0]} {key[1]}")
    for key in after:
        print(f"derive: differs after the patch: {key[0]} {key[1]}")

    # The new flop's clock gate must be open in every cycle in which the flag changes
    for spare, register in flops.items():
        _, enable = patched.clock(netlist.pins[spare]["CLK"])
        state = patched.leaf_value(("state", register, "QN"))
        data = patched.value(netlist.pins[spare]["D"])
        changes = (patched.mask ^ data) ^ state
        closed = changes & (patched.mask ^ enable)
        print(f"derive: {spare} changes in {bin(changes).count('1')} of {args.words} words, "
              f"{bin(closed).count('1')} of them with its clock gate closed")
        if closed:
            after.append((spare, "enable"))

    with open(args.edits, "w") as handle:
        handle.write("# ECO 2 connections, written by eco/eco2/derive.py from eco/eco2/patch.txt\n")
        handle.write("\n".join(edits) + "\n")
        for net in sorted(changed_nets):
            handle.write(f"reroute {net}\n")
    with open(args.used, "w") as handle:
        handle.write("# Spare cells used by ECO 2, written by eco/eco2/derive.py\n")
        handle.write("".join(f"{name}\n" for name in sorted(used.values())))
    print(f"derive: {len(used)} spare cells, {len(edits)} connections, {len(changed_nets)} nets to route again, "
          f"{time.time() - start:.0f} s")
    if after:
        sys.exit("derive: the patched netlist differs from the new synthesis")


if __name__ == "__main__":
    main()
