#!/usr/bin/env python3
"""Puts the corner's derates into the clock arcs of the block's timing model, and compares the model with timing on the routed database."""

import argparse
import re
import sys

GROUP = re.compile(r'(\w+)\s*\(([^()]*)\)\s*\{')


def group_end(text, start):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position + 1
    raise ValueError("unbalanced braces after offset %d" % start)


def groups(text, start, end, name):
    """(args, body start, body end) of each group NAME directly or deeper inside text[start:end]."""
    found = []
    for match in GROUP.finditer(text, start, end):
        if match.group(1) == name:
            found.append((match.group(2).strip().strip('"'), match.end(), group_end(text, match.end() - 1) - 1))
    return found


def numbers(text):
    return [float(item) for item in re.findall(r"-?\d+(?:\.\d*)?(?:[eE]-?\d+)?", text)]


class Model:
    def __init__(self, path):
        self.text = open(path).read()
        self.templates = {}
        for name, start, end in groups(self.text, 0, len(self.text), "lu_table_template"):
            body = self.text[start:end]
            variables = re.findall(r"variable_\d\s*:\s*(\w+)", body)
            indices = [numbers(index) for index in re.findall(r'index_\d\s*\(\s*"([^"]*)"', body)]
            self.templates[name] = (variables, indices)

    def pins(self):
        for name, start, end in groups(self.text, 0, len(self.text), "pin"):
            direction = re.search(r"direction\s*:\s*(\w+)", self.text[start:end]).group(1)
            yield name, direction, start, end

    def arcs(self, start, end):
        """Timing groups of a pin: (related pin, type, early, tables), tables as (kind, values span, indices, values)."""
        for _, group_start, group_end_ in groups(self.text, start, end, "timing"):
            body = self.text[group_start:group_end_]
            related = re.search(r'related_pin\s*:\s*"([^"]*)"', body)
            kind = re.search(r"timing_type\s*:\s*(\w+)", body).group(1)
            tables = []
            for match in GROUP.finditer(self.text, group_start, group_end_):
                table_end = group_end(self.text, match.end() - 1)
                table = self.text[match.end():table_end - 1]
                variables, indices = self.templates.get(match.group(2).strip(), ([], []))
                indices = list(indices)
                for number, index in re.findall(r'index_(\d)\s*\(\s*"([^"]*)"', table):
                    while len(indices) < int(number):
                        indices.append([])
                    indices[int(number) - 1] = numbers(index)
                values = re.search(r'values\s*\((.*?)\)\s*;', table, re.S)
                span = (match.end() + values.start(1), match.end() + values.end(1))
                tables.append((match.group(1), span, (variables, indices), numbers(values.group(1))))
            yield (related.group(1) if related else None, kind, "sdf_cond" in body, tables)


def lookup(axes, values, load):
    """Table value at zero transition and the given load, linear between the two nearest index values and beyond the ends."""
    variables, indices = axes
    if not indices:
        return values[0]
    weights = []
    for variable, index in zip(variables, indices):
        value = load if variable.endswith("capacitance") else 0.0
        if len(index) == 1:
            weights.append([(0, 1.0)])
            continue
        low = max(0, min(len(index) - 2, sum(1 for item in index if item <= value) - 1))
        share = (value - index[low]) / (index[low + 1] - index[low])
        weights.append([(low, 1.0 - share), (low + 1, share)])
    width = len(indices[1]) if len(indices) > 1 else 1
    total = 0.0
    for row, row_weight in weights[0]:
        for column, column_weight in (weights[1] if len(weights) > 1 else [(0, 1.0)]):
            total += row_weight * column_weight * values[row * width + column]
    return total


def format_values(axes, values):
    indices = axes[1]
    text = ["%.2f" % value for value in values]
    width = len(indices[1]) if len(indices) > 1 else len(values)
    rows = ['"' + ",".join(text[row:row + width]) + '"' for row in range(0, len(text), width)]
    return ",\\\n ".join(rows)


def read_arrivals(path):
    derates = None
    arrivals = {}
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "derate":
            derates = {"max": float(fields[1]), "min": float(fields[2])}
        else:
            arrivals[tuple(fields[:-2])] = (float(fields[-2]), float(fields[-1]))
    if derates is None:
        raise ValueError("%s has no derate line" % path)
    return derates, arrivals


def derate(args):
    model = Model(args.model)
    derates, arrivals = read_arrivals(args.arrivals)
    edits = []
    moved = {"output": 0, "latency": 0}
    largest = 0.0
    for pin, direction, start, end in model.pins():
        for related, kind, early, tables in model.arcs(start, end):
            if kind == "rising_edge":
                key = ("output", pin, related)
                limit = "min" if early else "max"
            elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
                key = ("latency", pin)
                limit = kind[:3]
            else:
                continue
            for table, span, indices, values in tables:
                if table not in ("cell_rise", "cell_fall"):
                    continue
                edge = table[5:]
                if key + (edge, limit) not in arrivals:
                    raise ValueError("no arrival for %s %s %s" % (" ".join(key), edge, limit))
                derated, plain = arrivals[key + (edge, limit)]
                factor = derates[limit]
                # The arrival at the table's origin moves to the derated one, and what the
                # table adds over it for clock slew and load is a cell delay, so it takes the cell derate.
                new = [value + (derated - plain) + (factor - 1.0) * (value - plain) for value in values]
                largest = max(largest, max(abs(after - before) for before, after in zip(values, new)))
                edits.append((span, format_values(indices, new)))
                moved[key[0]] += 1
    text = model.text
    for (first, last), replacement in sorted(edits, reverse=True):
        text = text[:first] + replacement + text[last:]
    open(args.out, "w").write(text)
    print("timing model: %d clock-to-output and %d clock insertion tables moved to the derated arrivals, by up to %.1f ps"
          % (moved["output"], moved["latency"], largest))
    if not moved["output"] or not moved["latency"]:
        print("timing model: FAIL, the model has no clock-to-output or clock insertion arcs")
        return 1
    return 0


def compare(args):
    model = Model(args.model)
    measured = []
    for line in open(args.sta):
        if line.startswith("model check: "):
            fields = line.split()[2:]
            measured.append((fields[0], fields[1], fields[2], float(fields[3]), float(fields[4])))
    if not measured:
        print("model check: FAIL, no timing figures in %s" % args.sta)
        return 1
    pins = {name: (start, end) for name, direction, start, end in model.pins()}
    # A timing tool loads an output pin with the pin's own capacitance besides the net's, which
    # stands for the wire inside the block between the port's driver and the pin.
    own_load = {}
    for name, direction, start, end in model.pins():
        head = model.text[start:end].split("timing", 1)[0]
        match = re.search(r"\n\s*capacitance\s*:\s*([0-9.]+)", head)
        own_load[name] = float(match.group(1)) if direction == "output" and match else 0.0
    failed = 0
    print("%-18s %-10s %-14s %10s %10s %8s" % ("port", "clock", "arc", "timing", "model", "diff"))
    for port, clock, arc, load, expected in measured:
        if port not in pins:
            print("model check: FAIL, %s is not in the model" % port)
            failed += 1
            continue
        kind, limit = {"setup": ("setup_rising", None), "hold": ("hold_rising", None),
                       "late": ("rising_edge", "max"), "early": ("rising_edge", "min"),
                       "latency_max": ("max_clock_tree_path", "max"),
                       "latency_min": ("min_clock_tree_path", "min")}[arc]
        candidates = []
        for related, timing_type, early, tables in model.arcs(*pins[port]):
            if timing_type != kind or (related is not None and related != clock):
                continue
            if kind == "rising_edge" and early != (limit == "min"):
                continue
            for table, span, indices, values in tables:
                if table in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
                    candidates.append(lookup(indices, values, load + own_load[port]))
        if not candidates:
            print("model check: FAIL, %s has no %s arc to %s" % (port, arc, clock))
            failed += 1
            continue
        value = min(candidates) if limit == "min" else max(candidates)
        difference = value - expected
        verdict = "" if abs(difference) <= args.tolerance else "  MISMATCH"
        failed += bool(verdict)
        label = arc if not load else "%s %gfF" % (arc, load)
        print("%-18s %-10s %-14s %10.2f %10.2f %8.2f%s" % (port, clock, label, expected, value, difference, verdict))
    if failed:
        print("model check: FAIL, %d of %d arcs differ from timing by more than %.1f ps" % (failed, len(measured), args.tolerance))
        return 1
    print("model check: pass, %d arcs within %.1f ps of timing on the routed database" % (len(measured), args.tolerance))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    moving = commands.add_parser("derate")
    moving.add_argument("--model", required=True)
    moving.add_argument("--arrivals", required=True)
    moving.add_argument("--out", required=True)
    checking = commands.add_parser("compare")
    checking.add_argument("--model", required=True)
    checking.add_argument("--sta", required=True)
    checking.add_argument("--tolerance", type=float, default=2.0)
    args = parser.parse_args()
    try:
        return derate(args) if args.command == "derate" else compare(args)
    except (OSError, ValueError, AttributeError) as error:
        print("timing model: FAIL, %s" % error)
        return 1


if __name__ == "__main__":
    sys.exit(main())
