#!/usr/bin/env python3
"""Static drop maps of one supply net from sign-off IR folders, side by side in one PNG."""

import argparse
import csv
import re
import struct
import sys
import zlib
from collections import defaultdict
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent))
from clock_trunk_report import segments_of  # noqa: E402

BIN_UM = 1.0
PIXELS_PER_BIN = 2
PIXELS_PER_UM = PIXELS_PER_BIN / BIN_UM
MARGIN = 24
GAP = 28
BAR_WIDTH = 14
TEXT_SCALE = 2

# Dark blue through green to yellow and red, for no drop up to the top of the scale
RAMP = [(0.0, (30, 40, 110)), (0.3, (30, 130, 170)), (0.55, (90, 180, 90)),
        (0.75, (235, 210, 60)), (1.0, (200, 30, 30))]
LEVELS = 48
EMPTY = (225, 225, 225)
BACKGROUND = (255, 255, 255)
INK = (0, 0, 0)

# 3 by 5 glyphs, rows from the top
GLYPHS = {
    "0": "111 101 101 101 111", "1": "010 110 010 010 111", "2": "111 001 111 100 111",
    "3": "111 001 111 001 111", "4": "101 101 111 001 001", "5": "111 100 111 001 111",
    "6": "111 100 111 101 111", "7": "111 001 010 010 010", "8": "111 101 111 101 111",
    "9": "111 101 111 001 111", ".": "000 000 000 000 010", " ": "000 000 000 000 000",
    "V": "101 101 101 101 010", "D": "110 101 101 101 110", "S": "111 100 111 001 111",
    "m": "000 000 111 111 101", "%": "101 001 010 100 101",
    "a": "000 011 101 101 011", "b": "100 110 101 101 110", "c": "000 011 100 100 011",
    "d": "001 011 101 101 011", "e": "000 010 111 100 011", "f": "011 100 110 100 100",
    "g": "011 101 011 001 110", "h": "100 110 101 101 101", "i": "010 000 010 010 010",
    "j": "001 000 001 001 110", "k": "100 101 110 101 101", "l": "110 010 010 010 111",
    "n": "000 110 101 101 101", "o": "000 010 101 101 010", "p": "000 110 101 110 100",
    "q": "000 011 101 011 001", "r": "000 011 100 100 100", "s": "000 011 110 001 110",
    "t": "010 111 010 010 011", "u": "000 101 101 101 011", "v": "000 101 101 101 010",
    "w": "000 101 101 111 111", "x": "000 101 010 010 101", "y": "000 101 011 001 110",
    "z": "000 111 001 010 111", "-": "000 000 111 000 000",
}
# Nets of the core_clk trunk and its branches, as the clock-tree stage names them
TRUNK_NET = re.compile(r"^\s*- (core_clk(?:_(?:root|repeater|gap|branch_\w+))?) (.*?);\s*$", re.MULTILINE | re.DOTALL)


def read_die(folder):
    """Die width and height in um, from the DEF that the sign-off exported."""
    with open(Path(folder) / "layout" / "final.def") as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                x_0, y_0, x_1, y_1 = map(int, match.groups())
                return (x_1 - x_0) / units, (y_1 - y_0) / units
    sys.exit(f"ir drop map: no DIEAREA in {folder}/layout/final.def")


def read_drops(folder, net, supply):
    """Location and drop in volts of every instance terminal on the net."""
    rows = []
    with open(Path(folder) / "ir" / f"{net}.voltage.csv") as stream:
        for row in csv.DictReader(stream):
            volts = float(row["Voltage"])
            drop = supply - volts if net != "VSS" else volts
            rows.append((row["Instance"].replace("\\", ""), float(row["X location"]), float(row["Y location"]), drop))
    return rows


def read_straps(folder, net, layer):
    """The x of each vertical run of the layer in the solver's segments."""
    columns = set()
    with open(Path(folder) / "ir" / f"{net}.current.csv") as stream:
        reader = csv.reader(stream)
        next(reader)
        for layer_0, x_0, y_0, layer_1, x_1, y_1, _ in reader:
            if layer_0 == layer_1 == layer and x_0 == x_1 and y_0 != y_1:
                columns.add(float(x_0))
    return sorted(columns)


def strap_currents(folder, net, layer):
    """Current that enters each vertical run of the layer through its vias, by x."""
    entering = defaultdict(float)
    with open(Path(folder) / "ir" / f"{net}.current.csv") as stream:
        reader = csv.reader(stream)
        next(reader)
        for layer_0, x_0, _, layer_1, _, _, current in reader:
            if layer_0 != layer_1 and layer in (layer_0, layer_1):
                entering[(layer_0, layer_1), float(x_0)] += float(current)
    return entering


def read_trunk(folder):
    """M6 and M7 pieces of the core_clk trunk nets in the exported DEF."""
    text = (Path(folder) / "layout" / "final.def").read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    nets = text[text.index("\nNETS "):]
    pieces = []
    for match in TRUNK_NET.finditer(nets):
        _, _, routing = match.group(2).partition("+ ROUTED")
        pieces += [piece for piece in segments_of(routing, units) if piece[0] in ("M6", "M7")]
    return pieces


def report(folder, label, net, supply, drops, layer):
    """Drop at each SRAM and the worst standard-cell terminals, then the current into each strap."""
    print(f"{label} {net}: SRAMs")
    for name, x, y, drop in sorted((row for row in drops if row[0].endswith("u_ram")), key=lambda row: -row[3]):
        print(f"  {drop * 1e3:5.1f} mV {100 * drop / supply:5.2f}%  ({x:7.2f}, {y:7.2f})  {name}")
    print(f"{label} {net}: worst other terminals")
    for name, x, y, drop in sorted((row for row in drops if not row[0].endswith("u_ram")), key=lambda row: -row[3])[:5]:
        print(f"  {drop * 1e3:5.1f} mV {100 * drop / supply:5.2f}%  ({x:7.2f}, {y:7.2f})  {name}")
    entering = strap_currents(folder, net, layer)
    for pair in sorted({pair for pair, _ in entering}):
        columns = sorted((x, current) for (key, x), current in entering.items() if key == pair)
        print(f"{label} {net}: {pair[0]} to {pair[1]} vias, mA by x: "
              + ", ".join(f"{x:.2f} {current * 1e3:.2f}" for x, current in columns))


def colour_index(value, top):
    return 1 + min(LEVELS - 1, max(0, int(value / top * LEVELS)))


def palette():
    colours = [BACKGROUND]
    for level in range(LEVELS):
        share = (level + 0.5) / LEVELS
        for (low, low_rgb), (high, high_rgb) in zip(RAMP, RAMP[1:]):
            if low <= share <= high:
                weight = (share - low) / (high - low)
                colours.append(tuple(round(a + (b - a) * weight) for a, b in zip(low_rgb, high_rgb)))
                break
    return colours + [EMPTY, INK]


def write_png(path, image, colours):
    height, width = image.shape
    raw = b"".join(b"\x00" + image[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        stream.write(chunk(b"PLTE", b"".join(bytes(colour) for colour in colours)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def draw_text(image, text, x, y, ink):
    for character in text:
        rows = GLYPHS[character].split()
        for row, bits in enumerate(rows):
            for column, bit in enumerate(bits):
                if bit == "1":
                    top = y + row * TEXT_SCALE
                    left = x + column * TEXT_SCALE
                    image[top:top + TEXT_SCALE, left:left + TEXT_SCALE] = ink
        x += 4 * TEXT_SCALE


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", nargs=2, action="append", required=True, metavar=("FOLDER", "LABEL"),
                        help="sign-off out folder of an IR run, and its label")
    parser.add_argument("--net", default="VDD")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--top-mv", type=float, default=20.0)
    parser.add_argument("--strap-layer", default="M7")
    parser.add_argument("--trunk", action="store_true", help="draw the M6 and M7 wire of the core_clk trunk")
    parser.add_argument("--report", action="store_true",
                        help="print the drop at each SRAM and the current into each strap of the strap layer")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    colours = palette()
    empty, ink = len(colours) - 2, len(colours) - 1
    top = args.top_mv * 1e-3
    dies = [read_die(folder) for folder, _ in args.run]
    height = MARGIN * 2 + round(max(die[1] for die in dies) * PIXELS_PER_UM) + 12 * TEXT_SCALE
    width = MARGIN * 2 + sum(round(die[0] * PIXELS_PER_UM) + GAP for die in dies) + BAR_WIDTH + 12 * 4 * TEXT_SCALE
    image = numpy.zeros((height, width), dtype=numpy.uint8)

    left = MARGIN
    for (folder, label), (die_width, die_height) in zip(args.run, dies):
        drops = read_drops(folder, args.net, args.supply)
        # Worst drop in each bin, since the rails put a terminal only every 0.54 um of height
        columns = int(numpy.ceil(die_width / BIN_UM))
        rows = int(numpy.ceil(die_height / BIN_UM))
        worst = numpy.full((rows, columns), -1.0)
        macros = []
        for name, x, y, drop in drops:
            row = min(rows - 1, int((die_height - y) / BIN_UM))
            column = min(columns - 1, int(x / BIN_UM))
            if name.endswith("u_ram"):
                macros.append((int((die_height - y) * PIXELS_PER_UM), int(x * PIXELS_PER_UM), drop))
            worst[row, column] = max(worst[row, column], drop)
        bins = numpy.where(worst < 0, empty, 0).astype(numpy.uint8)
        filled = worst >= 0
        bins[filled] = [colour_index(value, top) for value in worst[filled]]
        panel = numpy.repeat(numpy.repeat(bins, PIXELS_PER_BIN, axis=0), PIXELS_PER_BIN, axis=1)
        panel_height, panel_width = panel.shape

        # SRAMs are one node each, shown as a framed square of their drop
        for row, column, drop in macros:
            panel[max(0, row - 5):row + 6, max(0, column - 5):column + 6] = ink
            panel[max(0, row - 3):row + 4, max(0, column - 3):column + 4] = colour_index(drop, top)

        straps = read_straps(folder, args.net, args.strap_layer)
        for x in straps:
            column = min(panel_width - 1, int(x * PIXELS_PER_UM))
            panel[::3, column] = ink
        if args.trunk:
            for _, x_0, y_0, x_1, y_1 in read_trunk(folder):
                columns = sorted(min(panel_width - 1, int(x * PIXELS_PER_UM)) for x in (x_0, x_1))
                rows = sorted(min(panel_height - 1, int((die_height - y) * PIXELS_PER_UM)) for y in (y_0, y_1))
                panel[rows[0]:rows[1] + 1, columns[0]:columns[1] + 1] = ink
        if args.report:
            report(folder, label, args.net, args.supply, drops, args.strap_layer)
        panel[0, :] = panel[-1, :] = ink
        panel[:, 0] = panel[:, -1] = ink

        top_row = MARGIN + 6 * TEXT_SCALE
        image[top_row:top_row + panel_height, left:left + panel_width] = panel
        largest = max(drop for *_, drop in drops)
        draw_text(image, f"{label} {args.net} {largest * 1e3:.1f} mV", left, MARGIN - 4, ink)
        print(f"ir drop map: {label} {args.net} worst {largest * 1e3:.2f} mV "
              f"({100 * largest / args.supply:.2f}%), {args.strap_layer} straps at "
              + ", ".join(f"{x:.1f}" for x in straps))
        left += panel_width + GAP

    # Colour scale in mV
    bar_top = MARGIN + 6 * TEXT_SCALE
    bar_height = round(max(die[1] for die in dies) * PIXELS_PER_UM)
    for row in range(bar_height):
        image[bar_top + row, left:left + BAR_WIDTH] = colour_index(top * (1 - (row + 0.5) / bar_height), top)
    for tick in range(0, int(args.top_mv) + 1, 5):
        row = bar_top + round((1 - tick / args.top_mv) * (bar_height - 1))
        image[row, left + BAR_WIDTH:left + BAR_WIDTH + 4] = ink
        draw_text(image, str(tick), left + BAR_WIDTH + 6, max(0, row - 2 * TEXT_SCALE), ink)
    draw_text(image, "mV", left, bar_top + bar_height + 4, ink)

    write_png(args.out, image, colours)
    print(f"ir drop map: wrote {args.out}, {width} x {height} pixels")


if __name__ == "__main__":
    sys.exit(main())
