#!/usr/bin/env python3
"""Finds the registers and outputs whose logic the ECO changes, and writes their new cones as a patch."""

import argparse
import hashlib
import random
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from netlist import Library, Netlist, compile_function  # noqa: E402

# Flops that the layout swaps for scan flops, by their synthesized cell
SCAN_TWINS = {f"DFFHQNx{drive}_ASAP7_75t_{flavour}" for drive in (1, 2, 3) for flavour in ("L", "R", "SL")}


class Design:
    """One synthesized netlist, simulated on random words of its leaves."""

    def __init__(self, path, library, words, held):
        self.netlist = Netlist(path)
        self.library = library
        self.drivers, self.loads = self.netlist.drivers_and_loads(library)
        self.mask = (1 << words) - 1
        self.words = words
        self.held = held
        self.values = {}
        self.functions = {}

    def is_boundary(self, instance):
        cell = self.netlist.cells[instance]
        return cell in self.library.stateful or cell.startswith("fakeram")

    def leaf(self, net):
        """The name of what drives a net, where a cone ends; None inside a cone."""
        driver = self.drivers.get(net)
        if driver is None:
            raise ValueError(f"net {net} has no driver")
        instance, pin = driver
        if instance == "port":
            return ("port", pin)
        if self.is_boundary(instance):
            return ("state", instance, pin)
        return None

    def leaf_value(self, leaf):
        # The same leaf draws the same word in both designs.
        if leaf[0] == "port" and leaf[1] in self.held:
            return self.mask if self.held[leaf[1]] else 0
        seed = int(hashlib.sha256(repr(leaf).encode()).hexdigest()[:16], 16)
        return random.Random(seed).getrandbits(self.words)

    def inputs(self, instance):
        cell = self.netlist.cells[instance]
        return sorted((pin, net) for pin, net in self.netlist.pins[instance].items()
                      if net is not None and not self.library.is_output(cell, pin))

    def function(self, cell, pin):
        key = (cell, pin)
        if key not in self.functions:
            self.functions[key] = compile_function(self.library.functions[key])
        return self.functions[key]

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.values[current] = self.leaf_value(leaf)
                stack.pop()
                continue
            instance, out_pin = self.drivers[current]
            inputs = self.inputs(instance)
            waiting = [input_net for _, input_net in inputs if input_net not in self.values]
            if waiting:
                stack.extend(waiting)
                continue
            pins = {pin: self.values[input_net] for pin, input_net in inputs}
            function = self.function(self.netlist.cells[instance], out_pin)
            self.values[current] = function(pins, self.mask)
            stack.pop()
        return self.values[net]

    def enable(self, clock_net):
        """The enable word of a clock net: the product of the gates' enables up to a clock port."""
        return self.clock(clock_net)[1]

    def clock(self, clock_net):
        """The clock port behind a clock net, and the product of the gates' enables on the way."""
        word = self.mask
        while True:
            instance, pin = self.drivers[clock_net]
            if instance == "port":
                return pin, word
            if not self.netlist.cells[instance].startswith("ICG"):
                raise ValueError(f"clock net {clock_net} is driven by {instance}")
            word &= self.value(self.netlist.pins[instance]["ENA"])
            clock_net = self.netlist.pins[instance]["CLK"]

    def cone(self, net):
        """The logic cells behind a net, up to registers, gates, macros and ports."""
        cells = []
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if self.leaf(current) is not None:
                continue
            instance, _ = self.drivers[current]
            if instance in seen:
                continue
            seen.add(instance)
            cells.append(instance)
            stack.extend(input_net for _, input_net in self.inputs(instance))
        return cells

    def endpoints(self):
        """The next state of every register and the value of every macro input and output port."""
        result = {}
        for instance, cell in self.netlist.cells.items():
            if cell.startswith("fakeram"):
                # A macro behind a clock gate sees its inputs only where the gate is open.
                enable = self.enable(self.netlist.pins[instance]["clk"])
                for pin, net in self.inputs(instance):
                    if pin != "clk":
                        result[(instance, pin)] = self.value(net) & enable
                result[(instance, "clk")] = enable
            elif cell in self.library.stateful and not cell.startswith("ICG"):
                pins = self.netlist.pins[instance]
                enable = self.enable(pins["CLK"])
                state = self.leaf_value(("state", instance, "QN"))
                # The flops hold the complement of their QN, so the next QN word is the
                # complement of D where enabled, and QN itself where not.
                next_state = ((self.mask ^ self.value(pins["D"])) & enable) | (state & (self.mask ^ enable))
                result[(instance, "D")] = next_state
                for pin in ("RESETN", "SETN"):
                    if pins.get(pin) is not None:
                        result[(instance, pin)] = self.value(pins[pin])
        for bit, direction in self.netlist.ports.items():
            if direction == "output":
                result[("port", bit)] = self.value(bit)
        return result


def net_reference(design, net, names):
    leaf = design.leaf(net)
    if leaf is None:
        return "net:" + names.setdefault(net, f"eco1_net_{len(names)}")
    if leaf[0] == "port":
        return "port:" + leaf[1]
    return f"pin:{leaf[1]}:{leaf[2]}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="synthesized netlist of the base")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--words", type=int, default=16384, help="random input words")
    parser.add_argument("--patch", required=True, help="patch for the database")
    parser.add_argument("--most", type=int, default=64, help="most changed endpoints allowed")
    args = parser.parse_args()

    library = Library(args.liberty)
    held = {"scan_en": 0}
    base = Design(args.base, library, args.words, held)
    new = Design(args.new, library, args.words, held)
    base_ends = base.endpoints()
    new_ends = new.endpoints()

    changed = sorted(key for key in new_ends if key in base_ends and new_ends[key] != base_ends[key])
    added = sorted(key for key in new_ends if key not in base_ends)
    removed = sorted(key for key in base_ends if key not in new_ends)
    print(f"cones: {len(base_ends)} base endpoints, {len(new_ends)} new, "
          f"{len(changed)} changed, {len(added)} added, {len(removed)} removed")
    if removed:
        sys.exit("cones: the patch would remove endpoints: " + ", ".join(map(str, removed)))
    if len(changed) + len(added) > args.most:
        sys.exit(f"cones: {len(changed) + len(added)} endpoints differ, more than {args.most}")

    lines = []
    names = {}
    cells = []

    # Changed registers keep their base clock, so their enables must agree
    for instance, pin in changed + added:
        if instance == "port":
            instance_net = pin
            print(f"cones: changed output {pin}")
            lines.append(f"endpoint port:{pin} {net_reference(new, instance_net, names)}")
        else:
            pins = new.netlist.pins[instance]
            instance_net = pins[pin]
            if (instance, pin) in added:
                # Partners are the base registers on the same clock with the same enable, whatever
                # gate copy serves them; the stage picks the nearest of their leaves.
                if new.netlist.cells[instance] not in SCAN_TWINS:
                    sys.exit(f"cones: new register {instance} is a {new.netlist.cells[instance]}, which has no scan twin")
                clock = new.clock(pins["CLK"])
                partners = sorted(other for other, other_cell in base.netlist.cells.items()
                                  if other_cell in library.stateful and not other_cell.startswith(("ICG", "fakeram"))
                                  and base.clock(base.netlist.pins[other]["CLK"]) == clock)
                if not partners:
                    sys.exit(f"cones: no base register shares the clock and enable of new register {instance}, "
                             "so it needs a new clock gate")
                lines.append(f"flop {instance} {new.netlist.cells[instance]} {' '.join(partners)}")
                print(f"cones: new register {instance} on {clock[0]}, with {len(partners)} base registers "
                      "on the same clock and enable")
            elif pin == "D":
                new_enable = new.enable(new.netlist.pins[instance]["CLK"])
                base_enable = base.enable(base.netlist.pins[instance]["CLK"])
                if new_enable != base_enable:
                    sys.exit(f"cones: the enable of {instance} changed, which the patch does not cover")
                print(f"cones: changed register {instance}")
            else:
                print(f"cones: changed macro input {instance}/{pin}")
            lines.append(f"endpoint pin:{instance}:{pin} {net_reference(new, instance_net, names)}")
        for cell in new.cone(instance_net):
            if cell not in cells:
                cells.append(cell)

    for number, cell in enumerate(cells):
        lines.append(f"cell eco1_cell_{number} {new.netlist.cells[cell]} {cell}")
        for pin, net in sorted(new.netlist.pins[cell].items()):
            if net is not None:
                lines.append(f"  {pin} {net_reference(new, net, names)}")
    with open(args.patch, "w") as handle:
        handle.write("# ECO 1 patch, written by eco/eco1/cones.py from the two synthesized netlists\n")
        handle.write("\n".join(lines) + "\n")
    print(f"cones: {len(cells)} cells and {len(names)} nets in the patch")


if __name__ == "__main__":
    main()
