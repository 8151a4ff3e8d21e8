#!/usr/bin/env python3
"""Writes the frozen exceptions of gse_eco1 from the ECO stage's report."""

import argparse
import sys


def section(lines, title):
    start = lines.index(title + ":") + 1
    names = []
    for line in lines[start:]:
        if not line.strip():
            break
        names.append(line.strip())
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = open(args.report).read().splitlines()
    removed = section(lines, "base cells removed")
    resized = section(lines, "base cells resized")
    flops_at = next(number for number, line in enumerate(lines) if line.startswith("new flops:")) + 1
    flops = []
    for line in lines[flops_at:]:
        if not line.strip():
            break
        flops.append(line.split()[0])
    if resized:
        sys.exit("frozen exceptions: base cells were resized, and each needs its own reason: " + ", ".join(resized))

    out = ["# Frozen exceptions of gse_eco1, written by eco/eco1/frozen_except.py from the ECO stage's report",
           "[frozen]",
           "except = ["]
    out.append("  # base cells of the old cones, which drive nothing once the new cones take their loads")
    out += [f"  '{name}'," for name in removed]
    out.append("  # new flops, each a sink of the clock tree behind the gate copy of its enable")
    out += [f"  '{name}'," for name in flops]
    out.append("]")
    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print(f"frozen exceptions: {len(removed)} removed cells, {len(resized)} resized, {len(flops)} new flops")


if __name__ == "__main__":
    main()
