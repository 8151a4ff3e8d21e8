#!/usr/bin/env python3
"""Traces the scan chains of a gse netlist, shifts a random pattern through all of them at once and checks what comes out."""

import argparse
import os
import random
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import read_used  # noqa: E402

# Clock ports and the reset each one's domain is released with
DOMAINS = {"core_clk": "core_rst_n", "ring_clk": "ring_rst_n"}
SCAN_ENABLE = "scan_en"
HALF_PERIOD_NS = 5.0
RESET_CYCLES = 4
EXTRA_CYCLES = 32
FLAVOUR = re.compile(r"^(\w+_ASAP7_75t_)(L|R|SL)$")

TOKENS = re.compile(r"/\*.*?\*/|//[^\n]*|\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S", re.S)
SIMPLE_NAME = re.compile(r"[A-Za-z_][\w$]*$")


class TraceError(Exception):
    pass


def plain_name(token):
    """An escaped name that needs no escape is the same as the plain name."""
    if token.startswith("\\") and SIMPLE_NAME.match(token[1:]):
        return token[1:]
    return token


class Netlist:
    """The one flat module of a netlist as written by the layout tool."""

    def __init__(self, path):
        tokens = [token for token in TOKENS.findall(Path(path).read_text()) if not token.startswith(("//", "/*"))]
        self.tokens = tokens
        self.ranges = {}
        self.ports = {}
        self.instances = {}
        self.assigns = {}
        self.modules = 0
        position = 0
        while position < len(tokens):
            token = tokens[position]
            if token == "module":
                self.modules += 1
                self.name = tokens[position + 1]
                position = tokens.index(";", position) + 1
            elif token == "endmodule":
                position += 1
            elif token in ("input", "output", "inout", "wire"):
                position = self.declaration(position)
            elif token == "assign":
                position = self.assign(position)
            else:
                position = self.instance(position)
        if self.modules != 1:
            raise TraceError(f"expected one flat module, found {self.modules}")
        del self.tokens

    def declaration(self, position):
        kind = self.tokens[position]
        position += 1
        bounds = None
        if self.tokens[position] == "[":
            bounds = (int(self.tokens[position + 1]), int(self.tokens[position + 3]))
            position += 5
        while True:
            name = plain_name(self.tokens[position])
            if bounds:
                self.ranges[name] = bounds
            if kind != "wire":
                self.ports[name] = kind
            position += 1
            if self.tokens[position] == ";":
                return position + 1
            position += 1

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        first, last = self.ranges[name]
        step = -1 if first >= last else 1
        return [f"{name}[{index}]" for index in range(first, last + step, step)]

    def expression(self, position):
        """The bits of a port connection or an assign side, most significant first."""
        token = self.tokens[position]
        if token == "{":
            bits = []
            position += 1
            while self.tokens[position] != "}":
                part, position = self.expression(position)
                bits.extend(part)
                if self.tokens[position] == ",":
                    position += 1
            return bits, position + 1
        if "'" in token:
            width = int(token.split("'")[0] or 32)
            return [f"constant {token}"] * width, position + 1
        name = plain_name(token)
        position += 1
        if self.tokens[position] != "[":
            return self.bits(name), position
        first = int(self.tokens[position + 1])
        if self.tokens[position + 2] == ":":
            last = int(self.tokens[position + 3])
            step = -1 if first >= last else 1
            return [f"{name}[{index}]" for index in range(first, last + step, step)], position + 5
        return [f"{name}[{first}]"], position + 3

    def assign(self, position):
        left, position = self.expression(position + 1)
        right, position = self.expression(position + 1)
        for target, source in zip(left, right):
            self.assigns[target] = source
        return position + 1

    def instance(self, position):
        master = self.tokens[position]
        position += 1
        if self.tokens[position] == "#":
            depth = 0
            position += 1
            while True:
                depth += {"(": 1, ")": -1}.get(self.tokens[position], 0)
                position += 1
                if depth == 0:
                    break
        name = plain_name(self.tokens[position])
        if self.tokens[position + 1] != "(":
            raise TraceError(f"cannot read the statement at {master} {name}")
        position += 2
        pins = {}
        while self.tokens[position] != ")":
            if self.tokens[position] != ".":
                raise TraceError(f"{name} connects its pins by order, which is not read")
            pin = self.tokens[position + 1]
            position += 3
            if self.tokens[position] == ")":
                pins[pin] = []
            else:
                pins[pin], position = self.expression(position)
            position += 1
            if self.tokens[position] == ",":
                position += 1
        self.instances[name] = (master, pins)
        return position + 2


def module_outputs(text):
    """Output pins of every module in a Verilog source, in either port style."""
    result = {}
    for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
        outputs = set()
        for declaration in re.finditer(r"\boutput\b([^;]*)", match.group(2)):
            words = re.sub(r"\[[^\]]*\]", " ", declaration.group(1)).replace(",", " ").replace(")", " ").split()
            for word in words:
                if word in ("input", "inout", "output"):
                    break
                if word not in ("reg", "wire", "logic"):
                    outputs.add(word)
        result[match.group(1)] = outputs
    return result


class Models:
    """The kit's RVT cell models, renamed for the other flavours, and the SRAM models."""

    def __init__(self, kit, macros):
        self.kit_files = sorted(kit.glob("asap7sc7p5t_*_RVT_*.v")) + [kit / "empty.v"]
        self.outputs = {}
        self.file_of = {}
        for path in self.kit_files:
            for module, outputs in module_outputs(path.read_text()).items():
                self.outputs[module] = outputs
                self.file_of[module] = path
        for path in sorted(macros.glob("*.sv")) + sorted(macros.glob("*.v")):
            for module, outputs in module_outputs(path.read_text()).items():
                if module not in self.outputs:
                    self.outputs[module] = outputs
                    self.file_of[module] = path

    def kit_name(self, master):
        match = FLAVOUR.match(master)
        return match.group(1) + "R" if match else master

    def outputs_of(self, master):
        return self.outputs.get(self.kit_name(master))

    def sources(self, masters, folder):
        """Model files for every master, with renamed copies of the kit files written into folder."""
        folder.mkdir(parents=True, exist_ok=True)
        missing = sorted(master for master in masters if self.kit_name(master) not in self.file_of)
        if missing:
            raise TraceError(f"no simulation model for {', '.join(missing)}")
        files = []
        for master in masters:
            path = self.file_of[self.kit_name(master)]
            if path not in self.kit_files:
                files.append(path)
                continue
            # The kit models the RVT cells only. The LVT and SLVT cells have the same function, so
            # they are simulated with copies of the RVT models under their own names.
            flavour = FLAVOUR.match(master).group(2)
            if flavour != "R":
                copy = folder / f"{path.stem}_{flavour}.v"
                copy.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", path.read_text()))
                path = copy
            files.append(path)
        return sorted(set(files), key=str)


def kit_folder():
    if "FLOW_HOME" not in os.environ:
        raise TraceError("FLOW_HOME is not set, so the cell models cannot be found")
    return Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/stdcell"


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.inverters = 0
        self.domain = None
        self.error = None

    @property
    def inversions(self):
        return len(self.flops) + self.inverters


class Tracer:
    def __init__(self, netlist, models):
        self.netlist = netlist
        self.driver = {}
        for name, kind in netlist.ports.items():
            if kind == "input":
                for bit in netlist.bits(name):
                    self.driver[bit] = ("port", bit)
        for name, (master, pins) in netlist.instances.items():
            outputs = models.outputs_of(master) or set()
            for pin, bits in pins.items():
                if pin in outputs:
                    for bit in bits:
                        self.driver[bit] = (name, pin)
        for target, source in netlist.assigns.items():
            self.driver[target] = ("assign", source)
        self.clock_of = {}

    def source(self, net):
        if net.startswith("constant "):
            raise TraceError(f"tied to {net}")
        source = self.driver.get(net)
        if source is None:
            raise TraceError(f"net {net} has no driver")
        return source

    def pin(self, name, pin):
        bits = self.netlist.instances[name][1].get(pin) or []
        if len(bits) != 1:
            raise TraceError(f"pin {pin} of {name} is not connected")
        return bits[0]

    def clock(self, net):
        """The clock port behind a net, through buffers, inverters and clock gates."""
        passed = []
        port = None
        for _ in range(64):
            if net in self.clock_of:
                port = self.clock_of[net]
                break
            passed.append(net)
            source = self.driver.get(net)
            if source is None:
                break
            name, pin = source
            if name == "port":
                port = pin
                break
            if name == "assign":
                net = pin
                continue
            master = self.netlist.instances[name][0]
            if master.startswith("ICG"):
                net = self.pin(name, "CLK")
            elif master.startswith(("BUF", "HB", "INV", "CKINV")):
                net = self.pin(name, "A")
            else:
                break
        for net in passed:
            self.clock_of[net] = port
        return port

    def trace(self, index):
        """Walks back from scan_out[index] through SI and QN pins to scan_in[index]."""
        chain = Chain(index)
        net = f"scan_out[{index}]"
        seen = set()
        try:
            while True:
                if net in seen:
                    raise TraceError(f"loops back to net {net}")
                seen.add(net)
                name, pin = self.source(net)
                if name == "port":
                    if pin != f"scan_in[{index}]":
                        raise TraceError(f"reaches the input {pin}")
                    break
                if name == "assign":
                    net = pin
                    continue
                master = self.netlist.instances[name][0]
                if master.startswith(("BUF", "HB")):
                    net = self.pin(name, "A")
                elif master.startswith(("INV", "CKINV")):
                    chain.inverters += 1
                    net = self.pin(name, "A")
                elif master.startswith("SDFH") and pin == "QN":
                    chain.flops.append(name)
                    net = self.pin(name, "SI")
                else:
                    raise TraceError(f"reaches pin {pin} of {master} {name}")
            chain.flops.reverse()
            domains = {self.clock(self.pin(name, "CLK")) for name in chain.flops}
            if len(domains) != 1 or None in domains:
                raise TraceError(f"flops on clocks {', '.join(sorted(str(domain) for domain in domains))}")
            chain.domain = domains.pop()
            if chain.domain not in DOMAINS:
                raise TraceError(f"flops on {chain.domain}, which is not a known clock")
        except TraceError as error:
            chain.error = str(error)
        return chain


def testbench(netlist, chains, cycles, pattern_file, log_file):
    width = len(netlist.bits("scan_in"))
    lines = [
        "`timescale 1ns/10ps",
        "module scan_shift_tb;",
        "",
        f"  localparam integer CYCLES = {cycles};",
        "",
    ]
    for clock, reset in DOMAINS.items():
        lines.append(f"  reg {clock} = 1'b0;")
        lines.append(f"  reg {reset} = 1'b0;")
    lines += [
        f"  reg {SCAN_ENABLE} = 1'b1;",
        f"  reg [{width - 1}:0] scan_in = '0;",
        f"  wire [{width - 1}:0] scan_out;",
        f"  reg [{width - 1}:0] pattern [0:CYCLES - 1];",
        "  integer log;",
        f"  reg [{len(DOMAINS) - 1}:0] finished = '0;",
        "",
        "  // Every other input held low",
        f"  {netlist.name} dut (",
    ]
    driven = set(DOMAINS) | set(DOMAINS.values()) | {SCAN_ENABLE, "scan_in", "scan_out"}
    connections = []
    for name, kind in sorted(netlist.ports.items()):
        if name in driven:
            connections.append(f"    .{name}({name})")
        elif kind == "input":
            connections.append(f"    .{name}('0)")
        else:
            connections.append(f"    .{name}()")
    lines.append(",\n".join(connections))
    lines += [
        "  );",
        "",
        "  initial begin",
        f"    $readmemb(\"{pattern_file}\", pattern);",
        f"    log = $fopen(\"{log_file}\", \"w\");",
        "  end",
        "",
    ]

    for number, (clock, reset) in enumerate(DOMAINS.items()):
        lines += [
            f"  always #{HALF_PERIOD_NS} {clock} = !{clock};",
            "",
            f"  initial begin : shift_{clock}",
            "    integer cycle;",
            f"    repeat ({RESET_CYCLES}) @(negedge {clock});",
            f"    {reset} = 1'b1;",
            f"    repeat ({RESET_CYCLES}) @(negedge {clock});",
            "    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin",
            f"      @(negedge {clock});",
            f"      $fdisplay(log, \"{clock} %0d %b\", cycle, scan_out);",
        ]
        for chain in chains:
            if chain.domain == clock or (chain.domain is None and number == 0):
                lines.append(f"      scan_in[{chain.index}] = pattern[cycle][{chain.index}];")
        lines += [
            "    end",
            f"    finished[{number}] = 1'b1;",
            "  end",
            "",
        ]

    lines += [
        "  initial begin",
        "    wait (&finished);",
        "    $fclose(log);",
        "    $display(\"scan shift: %0d cycles shifted\", CYCLES);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


def matching_shift(outputs, inputs):
    """The delay and polarity at which a chain's known outputs all agree with its inputs, if any."""
    known = outputs >= 0
    for delay in range(len(inputs)):
        seen = outputs[delay:][known[delay:]]
        sent = inputs[:len(inputs) - delay][known[delay:]]
        if len(seen) < 16:
            break
        for polarity in (0, 1):
            if numpy.array_equal(seen, sent ^ polarity):
                return delay, polarity
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--command", required=True, help="simulator command, with FILES for the file list")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--spare-prefix", default="spare_", help="name prefix of the spare cells, whose flops are on no chain")
    parser.add_argument("--used-spares", help="list of the spare cells that an ECO uses, whose flops are scan flops")
    args = parser.parse_args()

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    for stale in ("scan_out.log", "simulation.log"):
        (out / stale).unlink(missing_ok=True)
    root = Path(__file__).resolve().parent.parent

    # Netlist and chains
    start = time.time()
    try:
        netlist = Netlist(args.netlist)
        models = Models(kit_folder(), root / "sim")
        tracer = Tracer(netlist, models)
    except (TraceError, OSError, ValueError, IndexError) as error:
        print(f"scan shift: FAIL, cannot read {args.netlist}: {error}")
        return 1
    used = set()
    if args.used_spares:
        try:
            used = set(read_used(args.used_spares))
        except OSError as error:
            print(f"scan shift: FAIL, cannot read {args.used_spares}: {error.strerror}")
            return 1
        unknown = sorted(name for name in used if name not in netlist.instances or not name.startswith(args.spare_prefix))
        if not used or unknown:
            print(f"scan shift: FAIL, {args.used_spares} lists {len(used)} cells, "
                  f"{len(unknown)} of them no spare of the netlist{', such as ' + unknown[0] if unknown else ''}")
            return 1
    chain_count = len(netlist.bits("scan_in"))
    chains = [tracer.trace(index) for index in range(chain_count)]

    # Flops shared by traced chains, and flops that no trace reached
    uses = {}
    for chain in chains:
        if chain.error is None:
            for name in chain.flops:
                uses[name] = uses.get(name, 0) + 1
    for chain in chains:
        shared = [name for name in chain.flops if uses.get(name, 0) > 1]
        if chain.error is None and shared:
            chain.error = f"shares {len(shared)} flops with another chain, {shared[0]} first"
    reached = {name for chain in chains for name in chain.flops}
    all_flops = [name for name, (master, _) in netlist.instances.items() if master.startswith("SDFH")]
    scan_flops = [name for name in all_flops if not name.startswith(args.spare_prefix) or name in used]
    unchained = [name for name in scan_flops if name not in reached]
    # A spare flop that no ECO claims must stay off the chains
    stray = [name for name in all_flops if name not in scan_flops and name in reached]
    traced = [chain for chain in chains if chain.error is None]
    claimed = f" with {len(set(scan_flops) & used)} used spares" if used else ""
    print(f"scan shift: {args.netlist}, {len(netlist.instances)} cells, {len(scan_flops)} scan flops{claimed} and "
          f"{len(all_flops) - len(scan_flops)} spare flops, {chain_count} chains, traced in {time.time() - start:.0f} s")
    if not traced:
        for chain in chains:
            print(f"chain {chain.index:2d}  FAIL cannot trace: {chain.error}")
        print("scan shift: FAIL, no chain could be traced")
        return 1

    # Pattern and testbench
    # Every chain reads back more bits than the longest chain holds.
    longest = max(len(chain.flops) for chain in traced)
    cycles = 2 * longest + EXTRA_CYCLES
    generator = random.Random(args.seed)
    pattern = numpy.array([[generator.getrandbits(1) for _ in range(chain_count)] for _ in range(cycles)], dtype=numpy.int8)
    pattern_file = out / "pattern.mem"
    pattern_file.write_text("".join("".join(str(bit) for bit in reversed(row)) + "\n" for row in pattern))
    log_file = out / "scan_out.log"
    bench = out / "scan_shift_tb.v"
    bench.write_text(testbench(netlist, chains, cycles, pattern_file, log_file))
    masters = {master for master, _ in netlist.instances.values()}
    try:
        sources = models.sources(masters, out / "cells")
    except TraceError as error:
        print(f"scan shift: FAIL, {error}")
        return 1
    files = out / "files.f"
    files.write_text("".join(f"{path}\n" for path in sources + [Path(args.netlist).resolve(), bench]))

    # Simulation
    start = time.time()
    command = shlex.split(args.command.replace("FILES", str(files)))
    try:
        result = subprocess.run(command, cwd=out, capture_output=True, text=True, timeout=3600)
        output, status = result.stdout + result.stderr, result.returncode
    except subprocess.TimeoutExpired as expired:
        output, status = f"{expired.stdout or ''}{expired.stderr or ''}\ntimed out", None
    seconds = time.time() - start
    (out / "simulation.log").write_text(output)
    ended = f"scan shift: {cycles} cycles shifted" in output
    samples = {clock: [None] * cycles for clock in DOMAINS}
    if log_file.exists():
        for line in log_file.read_text().splitlines():
            fields = line.split()
            if len(fields) == 3 and fields[0] in samples:
                samples[fields[0]][int(fields[1])] = fields[2]
    simulated = status == 0 and ended and all(None not in values for values in samples.values())

    # Comparison, chain by chain
    failed = 0
    for chain in chains:
        head = f"chain {chain.index:2d}"
        if chain.error:
            failed += 1
            print(f"{head}  FAIL cannot trace: {chain.error}")
            continue
        head += f"  {chain.domain}  {len(chain.flops):4d} flops  {chain.inverters} inverters  {chain.inversions} inversions"
        if not simulated:
            failed += 1
            print(f"{head}  FAIL not simulated")
            continue
        column = chain_count - 1 - chain.index
        read = numpy.array([{"0": 0, "1": 1}.get(bits[column], -1) for bits in samples[chain.domain]], dtype=numpy.int8)
        length = len(chain.flops)
        expected = pattern[:cycles - length, chain.index] ^ (chain.inversions % 2)
        checked = read[length:]
        unknown = int(numpy.count_nonzero(checked < 0))
        wrong = int(numpy.count_nonzero((checked >= 0) & (checked != expected)))
        if unknown == 0 and wrong == 0:
            print(f"{head}  {len(checked)} bits  PASS")
            continue
        failed += 1
        first = length + int(numpy.flatnonzero((checked < 0) | (checked != expected))[0])
        detail = f"FAIL {wrong} wrong and {unknown} unknown of {len(checked)} bits, first at cycle {first}"
        shift = matching_shift(read, pattern[:, chain.index])
        if shift:
            detail += f" (known bits read as a chain of {shift[0]} with {'odd' if shift[1] else 'even'} inversions)"
        print(f"{head}  {detail}")

    if unchained:
        print(f"FAIL {len(unchained)} scan flops are on no chain, for example {unchained[0]}")
    if stray:
        print(f"FAIL {len(stray)} spare flops are in a chain, for example {stray[0]}")
    if not simulated:
        reason = f"exit {status}" if status else "no end of run"
        print(f"scan shift: FAIL, the simulator did not finish ({reason}, {out / 'simulation.log'})")
    flops = sum(len(chain.flops) for chain in traced)
    verdict = "PASS" if failed == 0 and simulated and not unchained and not stray else "FAIL"
    print(f"scan shift: {verdict}, {len(chains) - failed} of {len(chains)} chains passed, {flops} flops, "
          f"{len(unchained)} off the chains, {cycles} cycles, simulation {seconds:.0f} s")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
