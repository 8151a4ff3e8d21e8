# Gate-level netlist and Liberty pin reader for the ECO scripts

import gzip
import re

# Liberty: pin directions and the cells that hold state
CELL_RE = re.compile(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)')
PIN_RE = re.compile(r'^\s*(pin|bus)\s*\(\s*"?([\w$\[\]]+)"?\s*\)')
DIRECTION_RE = re.compile(r'^\s*direction\s*:\s*"?(\w+)"?')
FUNCTION_RE = re.compile(r'^\s*function\s*:\s*"([^"]*)"')
STATE_RE = re.compile(r'^\s*(ff|latch|ff_bank|latch_bank|statetable|clock_gating_integrated_cell)\b')


class Library:
    def __init__(self, files):
        self.directions = {}
        self.functions = {}
        self.stateful = set()
        for path in files:
            self._read(path)

    def _read(self, path):
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = CELL_RE.match(line)
                if match:
                    cell = match.group(1)
                    self.directions.setdefault(cell, {})
                    pin = None
                    continue
                if cell is None:
                    continue
                match = PIN_RE.match(line)
                if match:
                    pin = match.group(2)
                    continue
                match = DIRECTION_RE.match(line)
                if match and pin is not None:
                    self.directions[cell][pin] = match.group(1)
                    continue
                match = FUNCTION_RE.match(line)
                if match and pin is not None:
                    self.functions[(cell, pin)] = match.group(1)
                    continue
                if STATE_RE.match(line):
                    self.stateful.add(cell)

    def is_output(self, cell, pin):
        return self.directions[cell].get(pin.split("[")[0], self.directions[cell].get(pin)) == "output"


# Boolean functions of Liberty, as Python expressions on words of bits
def compile_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*+^()&|']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def expression():
        left = term()
        while peek() in ("+", "|", "^"):
            operator = "|" if take() in ("+", "|") else "^"
            left = f"({left} {operator} {term()})"
        return left

    def term():
        left = factor()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            left = f"({left} & {factor()})"
        return left

    def factor():
        token = take()
        if token == "!":
            value = f"(mask ^ {factor()})"
        elif token == "(":
            value = expression()
            take()
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "mask"
        else:
            value = f"pins[{token!r}]"
        while peek() == "'":
            take()
            value = f"(mask ^ {value})"
        return value

    code = expression()
    if position != len(tokens):
        raise ValueError(f"function not read: {text}")
    return eval(f"lambda pins, mask: {code}")


# Verilog: one flat module of cells, as synthesis and the layout tool write it
NAME = r'(?:\\\S+|[A-Za-z_][\w$]*)'
PORT_RE = re.compile(r'^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(' + NAME + r')\s*;')
INST_RE = re.compile(r'^\s*([A-Za-z_]\w*)\s+(' + NAME + r')\s*\(\s*$')
CONN_RE = re.compile(r'\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)')


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\s+\[", "[", name)


class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.port_order = []
        self.cells = {}
        self.pins = {}
        self.assigns = []
        with open(path) as handle:
            text = handle.read()
        body = text.split(";", 1)[1]
        lines = body.splitlines()
        index = 0
        while index < len(lines):
            line = lines[index]
            match = PORT_RE.match(line)
            if match:
                direction, high, low, name = match.groups()
                name = clean(name)
                if high is None:
                    bits = [name]
                else:
                    step = -1 if int(high) >= int(low) else 1
                    bits = [f"{name}[{bit}]" for bit in range(int(high), int(low) + step, step)]
                for bit in bits:
                    self.ports[bit] = direction
                    self.port_order.append(bit)
                index += 1
                continue
            match = INST_RE.match(line)
            if match:
                cell, name = match.group(1), clean(match.group(2))
                text_lines = []
                index += 1
                while not lines[index].strip().startswith(");"):
                    text_lines.append(lines[index])
                    index += 1
                pins = {}
                for pin, nets in CONN_RE.findall(" ".join(text_lines)):
                    if nets.startswith("{"):
                        # A bus pin lists its bits from the most significant one down.
                        bits = [clean(net) for net in nets.strip("{} ").split(",")]
                        for offset, net in enumerate(bits):
                            pins[f"{pin}[{len(bits) - 1 - offset}]"] = net or None
                    else:
                        pins[pin] = clean(nets) if nets else None
                self.cells[name] = cell
                self.pins[name] = pins
                index += 1
                continue
            if line.strip().startswith("assign"):
                raise ValueError(f"{path}: assign statements are not read: {line.strip()}")
            index += 1

    def drivers_and_loads(self, library):
        drivers = {}
        loads = {}
        for bit, direction in self.ports.items():
            if direction == "input":
                drivers[bit] = ("port", bit)
            else:
                loads.setdefault(bit, []).append(("port", bit))
        for name, pins in self.pins.items():
            cell = self.cells[name]
            for pin, net in pins.items():
                if net is None:
                    continue
                if library.is_output(cell, pin):
                    if net in drivers and drivers[net] != (name, pin):
                        raise ValueError(f"net {net} has two drivers")
                    drivers[net] = (name, pin)
                else:
                    loads.setdefault(net, []).append((name, pin))
        return drivers, loads
