"""Random-word simulation of a gate-level netlist, for the ECO's comparison."""

import hashlib
import random

from netlist import Netlist, compile_function


class Design:
    """A netlist simulated on random words of its leaves: ports, register outputs and macro outputs.

    Leaves are named by instance and pin, so that two netlists whose registers share names draw the
    same words. aliases maps an instance of this netlist to the name it takes in the other one.
    """

    def __init__(self, netlist, library, words, held, aliases=None, skip=()):
        self.netlist = netlist
        self.library = library
        self.drivers, self.loads = netlist.drivers_and_loads(library)
        self.mask = (1 << words) - 1
        self.words = words
        self.held = held
        self.aliases = aliases or {}
        self.skip = set(skip)
        self.values = {}
        self.functions = {}

    def cell(self, instance):
        return self.netlist.cells[instance]

    def is_boundary(self, instance):
        cell = self.cell(instance)
        return cell in self.library.stateful or cell.startswith("fakeram")

    def leaf(self, net):
        driver = self.drivers.get(net)
        if driver is None:
            raise ValueError(f"net {net} has no driver")
        instance, pin = driver
        if instance == "port":
            return ("port", pin)
        if self.is_boundary(instance):
            return ("state", self.aliases.get(instance, instance), pin)
        return None

    def leaf_value(self, leaf):
        if leaf[0] == "port" and leaf[1] in self.held:
            return self.mask if self.held[leaf[1]] else 0
        seed = int(hashlib.sha256(repr(leaf).encode()).hexdigest()[:16], 16)
        return random.Random(seed).getrandbits(self.words)

    def inputs(self, instance):
        cell = self.cell(instance)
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
            self.values[current] = self.function(self.cell(instance), out_pin)(pins, self.mask)
            stack.pop()
        return self.values[net]

    def clock(self, clock_net):
        """The clock port behind a clock net, and the product of the gates' enables on the way.

        Buffers of the clock tree pass the clock on, and an inverter pair is a buffer; a clock
        that ends inverted or on a constant is an error.
        """
        word = self.mask
        inverted = False
        while True:
            instance, pin = self.drivers[clock_net]
            if instance == "port":
                if inverted:
                    raise ValueError(f"clock net {clock_net} ends inverted at {pin}")
                return pin, word
            cell = self.cell(instance)
            if cell.startswith("ICG"):
                word &= self.value(self.netlist.pins[instance]["ENA"])
                clock_net = self.netlist.pins[instance]["CLK"]
            elif cell.startswith(("BUF", "CKINV", "INV", "HB")):
                if "INV" in cell:
                    inverted = not inverted
                clock_net = self.netlist.pins[instance]["A"]
            else:
                raise ValueError(f"clock net {clock_net} is driven by {instance} ({cell})")

    def registers(self):
        return [name for name, cell in self.netlist.cells.items()
                if cell in self.library.stateful and not cell.startswith(("ICG", "fakeram"))
                and name not in self.skip]

    def endpoints(self):
        """The next state of every register, every macro input and every output port."""
        result = {}
        for instance, cell in self.netlist.cells.items():
            if instance in self.skip:
                continue
            if cell.startswith("fakeram"):
                _, enable = self.clock(self.netlist.pins[instance]["clk"])
                for pin, net in self.inputs(instance):
                    if pin != "clk":
                        result[(instance, pin)] = self.value(net) & enable
                result[(instance, "clk")] = enable
        for instance in self.registers():
            pins = self.netlist.pins[instance]
            port, enable = self.clock(pins["CLK"])
            name = self.aliases.get(instance, instance)
            state = self.leaf_value(("state", name, "QN"))
            data = self.value(pins["D"])
            if "SE" in pins:
                select = self.value(pins["SE"])
                data = (data & (self.mask ^ select)) | (self.value(pins["SI"]) & select)
            # The flops hold the complement of their QN, so the next QN word is the complement of
            # D where enabled, and QN itself where not.
            result[(name, "D")] = ((self.mask ^ data) & enable) | (state & (self.mask ^ enable))
            result[(name, "clock")] = hash(port)
            for pin in ("RESETN", "SETN"):
                if pins.get(pin) is not None:
                    result[(name, pin)] = self.value(pins[pin])
        for bit, direction in self.netlist.ports.items():
            if direction == "output" and not bit.startswith("scan_out"):
                result[("port", bit)] = self.value(bit)
        return result
