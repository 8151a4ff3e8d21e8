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
DECLARATION_RE = re.compile(r'^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(' + NAME + r')$')
INSTANCE_RE = re.compile(r'^([A-Za-z_]\w*)\s+(' + NAME + r')\s*\((.*)\)$', re.S)
CONNECTION_RE = re.compile(r'\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)')


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\s+\[", "[", name)


def statements(text):
    # Escaped names end at white space and may hold ';', so split outside them only
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    statement = []
    for token in re.findall(r"\\\S+\s|[^\\;]+|;|\\", text):
        if token == ";":
            yield " ".join("".join(statement).split())
            statement = []
        else:
            statement.append(token)


class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.port_order = []
        self.cells = {}
        self.pins = {}
        with open(path) as handle:
            text = handle.read()
        for statement in statements(text):
            if not statement or statement.startswith(("module", "endmodule", "wire ")):
                continue
            match = DECLARATION_RE.match(statement)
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
                continue
            if statement.startswith("assign"):
                raise ValueError(f"{path}: assign statements are not read: {statement}")
            match = INSTANCE_RE.match(statement)
            if not match:
                raise ValueError(f"{path}: statement not read: {statement[:120]}")
            cell, name, body = match.group(1), clean(match.group(2)), match.group(3)
            pins = {}
            for pin, nets in CONNECTION_RE.findall(body):
                if nets.startswith("{"):
                    # A bus pin lists its bits from the most significant one down.
                    bits = [clean(net) for net in nets.strip("{} ").split(",")]
                    for offset, net in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - offset}]"] = net or None
                else:
                    pins[pin] = clean(nets) if nets else None
            self.cells[name] = cell
            self.pins[name] = pins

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
