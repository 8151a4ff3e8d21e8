#!/usr/bin/env python3
"""Runs the released testbench on the derivative with its RTL assertions on, and the walk measurement."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys

VERILATOR = ["verilator", "--binary", "--timing", "--assert", "--timescale", "1ns/1ps", "-Wno-fatal",
             "-Wno-lint", "-Wno-style", "-j", "4"]

# Peaks of the walk measurement: both range edges, odd and even first rows, aligned and unaligned
PEAKS = [(0, 10), (1, 10), (3, 10), (127, 37), (64, 32), (64, 33), (65, 32), (65, 33)]


def derivative_files():
    result = subprocess.run([sys.executable, "b4/files.py", "--models"], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(result.stderr.strip() or "run benches: no file list")
    return result.stdout.split()


def build(top, files, folder):
    os.makedirs(folder, exist_ok=True)
    command = VERILATOR + ["--top", top] + files + ["-Mdir", os.path.join(folder, "obj"), "-o", top]
    with open(os.path.join(folder, "build.log"), "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            sys.exit(f"run benches: {top} did not build, see {folder}/build.log")
    return os.path.join(folder, "obj", top)


def failed(text):
    return any(word in text for word in ("%Error", "ERROR", "Assertion failed", "FAIL"))


def bench(design, period, folder):
    runs = json.load(open(design))["bench"]
    executable = build(runs["top"], derivative_files() + runs["files"], folder)
    misses = 0
    for plusargs in runs["plusargs"]:
        result = subprocess.run([executable] + shlex.split(plusargs) + [f"+period_ns={period}"],
                                capture_output=True, text=True, timeout=1800)
        text = result.stdout + result.stderr
        lines = [line for line in result.stdout.splitlines() if line.strip() and not line.startswith("- ")]
        passed = result.returncode == 0 and lines and lines[-1].strip() == "BENCH PASS" and not failed(
            text.replace("BENCH PASS", ""))
        figures = " ".join(line for line in lines if line.startswith("FIGURE"))
        print(f"bench: {'PASS' if passed else 'FAIL'} {plusargs.split(' +cases')[0]} {figures}".rstrip())
        if not passed:
            misses += 1
            for line in [line for line in text.splitlines() if failed(line)][:6]:
                print(f"  {line}")
    print(f"bench: {len(runs['plusargs']) - misses} of {len(runs['plusargs'])} runs passed with assertions on")
    return misses


def walk(folder):
    executable = build("gse_b4_walk_tb", derivative_files() + ["b4/tests/gse_b4_walk_tb.sv"], folder)
    misses = 0
    for peak_range, doppler in PEAKS:
        result = subprocess.run([executable, f"+range={peak_range}", f"+doppler={doppler}"],
                                capture_output=True, text=True, timeout=600)
        text = result.stdout + result.stderr
        edges = re.search(r"first read at edge (\d+), first write at edge (\d+), P (\d+) to (\d+)", text)
        cycles = re.search(r"(\d+) cycles an iteration", text)
        passed = result.returncode == 0 and "WALK PASS" in text and edges and cycles
        if passed:
            print(f"walk: range {peak_range:3d} Doppler {doppler:2d}: read at edge {edges.group(1)}, write at "
                  f"edge {edges.group(2)}, P {edges.group(3)} to {edges.group(4)}, {cycles.group(1)} cycles an iteration")
        else:
            misses += 1
            print(f"walk: FAIL range {peak_range} Doppler {doppler}")
            for line in [line for line in text.splitlines() if failed(line)][:6]:
                print(f"  {line}")
    return misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="designs/gse_b4.json")
    parser.add_argument("--period", default="1.066667", help="core clock period of the runs, ns")
    parser.add_argument("--out", required=True)
    parser.add_argument("--only", choices=["bench", "walk"])
    args = parser.parse_args()

    misses = 0
    if args.only in (None, "bench"):
        misses += bench(args.design, args.period, os.path.join(args.out, "bench"))
    if args.only in (None, "walk"):
        misses += walk(os.path.join(args.out, "walk"))
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
