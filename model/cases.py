#!/usr/bin/env python3
"""Generator of the testbench cases: python3 model/cases.py tests/cases"""

import cmath
import math
import os
import random
import sys

import gse_model as gse
from gse_model import (DetBeat, RingFrame, TileBeat, THRESHOLD, SIDELOBE, TDM, KERNEL_ADDR,
                       KERNEL_LOW, KERNEL_HIGH, KERNEL_STATUS, TILES, ITERATIONS, FLAGGED,
                       ERRORS, ID, ROWS, BINS, TILE_BEATS)

RANGE_POINTS = 256
DOPPLER_POINTS = 64
STATUS_SETTLE = 64
LATE_BEATS = 1100
CONSISTENT_CODES = (2, 3, 4, 5, 6)


# Kernels

def hamming_spectrum(points, u):
    # Periodic Hamming window, so integer bin offsets beyond one give exact zeros.
    total = 0j
    for m in range(points):
        weight = 0.54 - 0.46 * math.cos(2 * math.pi * m / points)
        total += weight * cmath.exp(-2j * math.pi * u * m / points)
    return total


def to_fixed(value):
    return max(-32768, min(32767, math.floor(value * 16384 + 0.5)))


def point_kernels(points):
    kernels = []
    for code in range(8):
        offset = (code - 4) / 8
        peak = hamming_spectrum(points, -offset)
        taps = []
        for i in range(gse.TAPS):
            value = hamming_spectrum(points, i - 8 - offset) / peak
            taps.append((to_fixed(value.real), to_fixed(value.imag)))
        kernels.append(taps)
    return kernels


KERNELS = gse.kernel_memory(point_kernels(RANGE_POINTS), point_kernels(DOPPLER_POINTS))


# Tiles and detections

def empty_tile(value=(0, 0)):
    return [[value] * BINS for _ in range(ROWS)]


def render(points, rng=None, noise=0.0, words=KERNELS):
    """Point targets (r, d, (I, Q), kr, kd) drawn with the kernels, plus noise."""
    sums = [[[0, 0] for _ in range(BINS)] for _ in range(ROWS)]
    for r0, d0, a, kr, kd in points:
        range_taps = gse.kernel_taps(words, 0, kr)
        doppler_taps = gse.kernel_taps(words, 1, kd)
        for i, j, row, d in gse.window(r0, d0):
            ci, cq = gse.response(a, range_taps[i], doppler_taps[j])
            sums[row][d][0] += ci
            sums[row][d][1] += cq
    tile = empty_tile()
    for r in range(ROWS):
        for d in range(BINS):
            i, q = sums[r][d]
            if noise:
                i += round(rng.gauss(0, noise))
                q += round(rng.gauss(0, noise))
            tile[r][d] = (gse.saturate(i, 16), gse.saturate(q, 16))
    return tile


def amplitude(rng, size):
    angle = rng.uniform(0, 2 * math.pi)
    return (round(size * math.cos(angle)), round(size * math.sin(angle)))


def detection(rng, r, d):
    return (r % ROWS | rng.getrandbits(1) << 7 | (d % BINS) << 8 | rng.getrandbits(2) << 14
            | rng.getrandbits(32) << 16 | rng.getrandbits(16) << 48)


def images(r, d, sr, sd, ntx):
    spots = {"double": [], "sidelobe": [], "tdm": []}
    if 2 * r < ROWS:
        spots["double"].append((2 * r, 2 * d % BINS))
    if sr:
        spots["sidelobe"] += [(r + sr, d), (r - sr, d)]
    if sd:
        spots["sidelobe"] += [(r, (d + sd) % BINS), (r, (d - sd) % BINS)]
    spots["tdm"] += [(r, (d + offset) % BINS) for offset in gse.tdm_offsets(ntx)]
    for kind in spots:
        spots[kind] = [(row, d) for row, d in spots[kind] if 0 <= row < ROWS]
    return spots


def flags_at(report, r, d):
    for data, flags in zip(report.detections, report.flags):
        if gse.detection_position(data) == (r, d):
            return flags
    raise KeyError((r, d))


# Case assembly

class Case:
    def __init__(self, name, summary, seed):
        self.name = name
        self.summary = summary
        self.rng = random.Random(seed)
        self.ring = []
        self.tile_in = []
        self.det_in = []
        self.setup_lines = 0
        self.tile_count = 0
        self.plays = 1
        self.expected = None

    def setup(self, threshold, sr, sd, ntx, words=KERNELS):
        self.config(threshold, sr, sd, ntx)
        for address, word in enumerate(words):
            self.write(KERNEL_ADDR, address, wait=5 if address else 0)
            self.write(KERNEL_LOW, word & 0xFFFFFFFF)
            self.write(KERNEL_HIGH, word >> 32)
        self.read(KERNEL_STATUS, wait=5)
        self.setup_lines = len(self.ring)

    def config(self, threshold, sr, sd, ntx, wait=0, argument=0):
        self.write(THRESHOLD, threshold, wait, argument)
        self.write(SIDELOBE, sr | sd << 8)
        self.write(TDM, ntx)

    def write(self, address, data, wait=0, argument=0):
        self.ring.append(RingFrame(True, address, data, wait, argument))

    def read(self, address, wait=0, argument=0):
        self.ring.append(RingFrame(False, address, 0, wait, argument))

    def finish(self):
        self.read(TILES, wait=4, argument=STATUS_SETTLE)
        for address in (ITERATIONS, FLAGGED, ERRORS, KERNEL_STATUS, ID, THRESHOLD, SIDELOBE,
                        TDM, KERNEL_ADDR, KERNEL_LOW, KERNEL_HIGH, 0x0C, 0xFF):
            self.read(address)

    def tile(self, number, tile=None, beats=None, length=TILE_BEATS, last=None):
        if beats is None:
            beats = gse.tile_to_beats(tile)
        beats = list(beats)
        while len(beats) < length:
            beats.append(self.rng.getrandbits(128))
        beats = beats[:length]
        last = length - 1 if last is None else last
        for b, data in enumerate(beats):
            first = not self.tile_in
            self.tile_in.append(TileBeat(data, number, b == last, 6 if first else 0,
                                         self.setup_lines if first else 0))
        self.tile_count += 1

    def packet(self, number, spots=(), last=True, wait=0, argument=0):
        header = number & 0xFFFF | self.rng.getrandbits(48) << 16
        self.det_in.append(DetBeat(header, True, last and not spots, wait, argument))
        for n, (r, d) in enumerate(spots):
            self.det_in.append(DetBeat(detection(self.rng, r, d), False,
                                       last and n == len(spots) - 1))

    def stray(self, r, d):
        self.det_in.append(DetBeat(detection(self.rng, r, d), False, False))

    def repeat(self, plays):
        # The later plays start at once, so only the first tile_in line may wait
        waits = [beat.wait for beat in self.tile_in[1:] + self.det_in]
        assert self.plays == 1 and not any(waits)
        tile_in, det_in = list(self.tile_in), list(self.det_in)
        for _ in range(plays - 1):
            self.tile_in.append(TileBeat(tile_in[0].data, tile_in[0].user, tile_in[0].last))
            self.tile_in += tile_in[1:]
            self.det_in += det_in
        self.tile_count *= plays
        self.plays = plays

    def expect(self):
        if self.expected is None:
            self.expected = gse.Block(self.ring, self.tile_in, self.det_in).run()
        return self.expected


# Summaries of the cases of release 1.1, which the replay keeps and the README lists
SUMMARIES = {
    "workload": ("Two worst-case tiles back to back at full rate: about 40 point targets each "
                 "plus ghost echoes and noise, threshold 0 so that both run 64 iterations, and "
                 "detection packets with double-bounce, sidelobe and TDM images of the strong "
                 "targets (SR 5, SD 3, NTX 4)."),
    "edges": ("Targets at range 0, 1, 3, 126 and 127 and at Doppler 0 and 63, so that the windows "
              "are cut by the range edges and wrap in Doppler, over three tiles that stop after a "
              "few iterations, with detections where an image row would fall outside 0 to 127 "
              "(threshold 1500, SR 2, SD 4, NTX 2)."),
    "ties": ("Equal magnitudes from different (I, Q) values in one search cycle (other bank, "
             "other lane), in different cycles and in the winner's neighbours, more than 16 "
             "targets of one magnitude, a peak exactly at the threshold, neighbours that put 8s "
             "exactly on a step of the ladder, an all-zero tile and a tile of -32768 samples that "
             "saturates (threshold 12000, no sidelobe or TDM images)."),
    "matching": ("Detection packets matched by tile number across the 65535 to 0 wrap: a "
                 "detection beat before any header, a packet ended by the next header, stale "
                 "packets, a packet of 300 detections, a later tile's packet first, a header-only "
                 "packet, a packet held past the deadline, and tile_in tuser that changes after "
                 "the first beat."),
    "malformed": ("Tile packets of 1000, 2100, 2047 and 2049 beats, then a well-formed tile, each "
                  "with its detection packet (threshold 2000, SR 4, SD 4, NTX 2)."),
    "kernel": ("Kernel writes back to back while a loop runs (the second is dropped and counted, "
               "the first is used from the next tile), a third write during the next loop, "
               "KERNEL_STATUS read back, writes to read-only registers, and configuration changes "
               "between tiles (threshold, SR, SD, NTX 4, 2 and 3). Two more tiles test the list "
               "of the 16 strongest targets, one with 11 targets and one with 17, in which a "
               "sample hidden behind the twelfth target rises above the eleventh once the twelfth "
               "is removed (threshold 5000, SR 3, SD 6, NTX 2)."),
    "ranking": ("Peaks exactly at the threshold in every bank and lane, then the list of the 16 "
                "strongest targets: six targets of one magnitude, a target that rises to place 4 "
                "once its cover is removed, a first target that sinks to place 16 and is then "
                "pushed out by a rise only 100 stronger, and 16 targets near range 0 with "
                "detections where their low sidelobe images would wrap to range 120 and above. "
                "Every entry of the list flags a detection that no other entry flags. The first "
                "tile's header-only packet is held until the tile starts, and the last tile's "
                "packet ends after its drain has begun (threshold 12000, SR 8, no Doppler "
                "sidelobe or TDM images)."),
    "flagged": ("One tile with one target and 256 detections, each within one bin of one of its "
                "images, played 128 times so that FLAGGED reaches 32,768 and sets its bit 15 "
                "(threshold 8000, SR 3, SD 2, NTX 4)."),
}


# Scenes

def separated(position, taken, spacing):
    r, d = position
    for row, column in taken:
        gap = min((d - column) % BINS, (column - d) % BINS)
        if abs(r - row) < spacing and gap < spacing:
            return False
    return True


def scene(rng, count, low, high, spacing=3):
    points, taken = [], []
    while len(points) < count:
        position = (rng.randrange(ROWS), rng.randrange(BINS))
        if not separated(position, taken, spacing):
            continue
        taken.append(position)
        size = math.exp(rng.uniform(math.log(low), math.log(high)))
        points.append((*position, amplitude(rng, size), rng.choice(CONSISTENT_CODES),
                       rng.choice(CONSISTENT_CODES)))
    return points


def scale(a, factor):
    return (round(a[0] * factor), round(a[1] * factor))


def strength(point):
    return gse.magnitude(*point[2])


def workload():
    case = Case("workload", SUMMARIES["workload"], seed=101)
    sr, sd, ntx = 5, 3, 4
    case.setup(0, sr, sd, ntx)
    for number in (0x2A10, 0x2A11):
        rng = case.rng
        points = scene(rng, 40, 300, 12000)
        strong = sorted(points, key=strength, reverse=True)[:10]
        ghosts, spots = [], []
        for kind in ("double", "sidelobe", "tdm"):
            sources = [point for point in strong if images(*point[:2], sr, sd, ntx)[kind]]
            for r, d, a, kr, kd in rng.sample(sources, min(3, len(sources))):
                row, column = rng.choice(images(r, d, sr, sd, ntx)[kind])
                ghosts.append((row, column, scale(a, rng.uniform(0.05, 0.12)), 4, 4))
                spots.append((row + rng.choice((-1, 0, 0, 1)), column + rng.choice((-1, 0, 0, 1))))
        tile = render(points + ghosts, rng, noise=24)
        spots += [(r, d) for r, d, a, kr, kd in points if gse.magnitude(*a) > 600]
        spots += [(rng.randrange(ROWS), rng.randrange(BINS)) for _ in range(4)]
        spots = sorted({(r % ROWS, d % BINS) for r, d in spots})
        case.tile(number, tile)
        case.packet(number, spots)
    case.finish()

    for report in case.expect().tiles:
        assert len(report.targets) == gse.MAX_TARGETS and report.errors == 0
        for kind in range(3):
            assert any(flags[kind] for flags in report.flags)
    return case


def edges():
    case = Case("edges", SUMMARIES["edges"], seed=202)
    sr, sd, ntx = 2, 4, 2
    case.setup(1500, sr, sd, ntx)
    layouts = [
        (0x0100, [(0, 0, 9000, 4, 4), (127, 63, 8000, 5, 3), (1, 40, 7000, 3, 6)],
         [(0, 0), (1, 63), (0, 4), (1, 60), (2, 0), (0, 32), (127, 63), (125, 62), (127, 3),
          (126, 31), (0, 40), (127, 40), (2, 16), (3, 40), (1, 36), (1, 8)]),
        (0x0101, [(3, 63, 8500, 4, 2), (126, 0, 6500, 6, 5), (64, 1, 9500, 2, 4),
                  (100, 31, 5000, 4, 4)],
         [(3, 63), (6, 62), (1, 63), (5, 0), (3, 31), (126, 0), (127, 0), (124, 1), (126, 32),
          (64, 1), (127, 2), (0, 2), (1, 2), (62, 1), (66, 1), (64, 33), (100, 31), (127, 62),
          (98, 30), (100, 63)]),
        (0x0102, [(127, 0, 9000, 3, 3), (0, 63, 7500, 6, 6), (63, 31, 8000, 4, 5),
                  (3, 32, 6000, 5, 4)],
         [(127, 0), (125, 1), (0, 1), (127, 32), (0, 63), (1, 62), (0, 31), (2, 63), (63, 31),
          (126, 62), (127, 63), (124, 62), (65, 31), (63, 63), (6, 0), (3, 32), (1, 32),
          (3, 0), (4, 28), (127, 36)]),
    ]
    for number, layout, spots in layouts:
        rng = case.rng
        points = [(r, d, amplitude(rng, size), kr, kd) for r, d, size, kr, kd in layout]
        case.tile(number, render(points, rng, noise=16))
        case.packet(number, spots)
    case.finish()

    # Images that would fall on row -1 or 128 must not flag row 0 or 127.
    reports = case.expect().tiles
    for r, d in ((0, 40), (127, 40)):
        assert not any(flags_at(reports[0], r, d))
    for r, d in ((127, 2), (0, 2), (1, 2), (127, 0)):
        assert not any(flags_at(reports[1], r, d))
    assert flags_at(reports[2], 127, 63)[0] and flags_at(reports[2], 126, 62)[0]
    assert not any(flags_at(reports[2], 124, 62))
    return case


EQUAL_PEAKS = [(20000, 0), (19000, -2000), (0, -20000), (-2000, 19000), (-20000, 0),
               (2000, 19000), (18000, 4000), (-4000, -18000), (17000, -6000), (6000, 17000),
               (-16000, 8000), (8000, -16000), (15000, 10000), (-10000, -15000),
               (14000, -12000), (-12000, 14000), (0, 20000), (-19000, -2000), (4000, -18000),
               (-17000, 6000)]


def ties_tile():
    tile = empty_tile()
    places = [(3, 9), (5, 8), (1, 0), (0, 4), (10, 16), (10, 18), (24, 40), (24, 44),
              (30, 12), (31, 52), (40, 30), (41, 30), (48, 2), (50, 20), (57, 62), (62, 36),
              (20, 60), (44, 48), (16, 26), (36, 22)]
    for (r, d), value in zip(places, EQUAL_PEAKS):
        tile[r][d] = value
    # Symmetric neighbours (code 4 both ways) and a peak exactly at the threshold
    part = render([(90, 40, (16000, 0), 4, 4)])
    for r in range(82, 98):
        for d in range(BINS):
            if part[r][d] != (0, 0):
                tile[r][d] = part[r][d]
    tile[110][10] = (12800, 0)
    # Neighbours that put 8s exactly on a step of the ladder: s = +p/8 and -p/8
    tile[66][20], tile[67][20] = (17067, 0), (2134, 0)
    tile[100][50], tile[99][50] = (-17067, 0), (0, 2134)
    # The same step on bank 0, lane 1, whose up neighbour is kept 16 words in a delay line
    tile[120][29], tile[119][29] = (17067, 0), (2134, 0)
    return tile


def ties():
    case = Case("ties", SUMMARIES["ties"], seed=303)
    threshold = 12000
    case.setup(threshold, 0, 0, 1)
    tile = ties_tile()
    _, targets = gse.clean_tile(tile, threshold, KERNELS)
    ranked = sorted(targets, key=lambda target: (-target.magnitude, target.iteration))
    chosen, left_out = ranked[:gse.STRONGEST], ranked[gse.STRONGEST:]
    assert chosen[-1].magnitude == left_out[0].magnitude
    boundary = [(2 * target.range, 2 * target.doppler % BINS)
                for target in (chosen[-1], left_out[0], left_out[1])]
    spots = list(boundary)
    spots += [(target.range, target.doppler) for target in targets[:6]]
    case.tile(0x7FFE, tile)
    case.packet(0x7FFE, sorted(set(spots)))

    case.tile(0x7FFF, empty_tile())
    case.packet(0x7FFF, [(0, 0), (10, 20), (20, 40)])

    case.tile(0x8000, empty_tile((-32768, -32768)))
    case.packet(0x8000, [(0, 0), (0, 2), (1, 32), (2, 6), (5, 5), (63, 63)])
    case.finish()

    # Only the first of the equal targets left out of the 16 strongest is cut.
    report = case.expect().tiles[0]
    assert flags_at(report, *boundary[0]) == (True, False, False)
    assert not any(flags_at(report, *boundary[1]))
    assert not any(flags_at(report, *boundary[2]))
    return case


def small_scene(rng, count, sizes=(6000, 12000)):
    return scene(rng, count, *sizes, spacing=12)


def spots_for(points, sr, sd, ntx, rng):
    spots = []
    for r, d, a, kr, kd in points:
        spots.append((r, d))
        for places in images(r, d, sr, sd, ntx).values():
            if places:
                spots.append(rng.choice(places))
    return sorted({(r % ROWS, d % BINS) for r, d in spots})


def matching():
    case = Case("matching", SUMMARIES["matching"], seed=404)
    sr, sd, ntx = 3, 2, 4
    case.setup(2500, sr, sd, ntx)
    rng = case.rng
    numbers = [65533, 65534, 65535, 0, 1, 2, 3]
    scenes = {number: small_scene(rng, 2) for number in numbers}
    for number in numbers:
        case.tile(number, render(scenes[number], rng, noise=12))

    case.stray(5, 5)
    case.packet(65533, spots_for(scenes[65533], sr, sd, ntx, rng), last=False)
    case.packet(65532, [(1, 1), (2, 2), (3, 3)])
    many = spots_for(scenes[65534], sr, sd, ntx, rng)
    many += [(rng.randrange(ROWS), rng.randrange(BINS)) for _ in range(300 - len(many))]
    case.packet(65534, many)
    case.packet(0, spots_for(scenes[0], sr, sd, ntx, rng))
    case.packet(65535, [(9, 9), (10, 10)])
    case.packet(1, [])
    late = TILE_BEATS * numbers.index(2) + LATE_BEATS
    case.packet(2, spots_for(scenes[2], sr, sd, ntx, rng), wait=1, argument=late)
    case.stray(6, 6)
    case.packet(3, spots_for(scenes[3], sr, sd, ntx, rng))

    # Tile 1 carries other tuser values after its first beat.
    first = TILE_BEATS * numbers.index(1)
    for beat in case.tile_in[first + 1:first + TILE_BEATS]:
        beat.user = 0xA5A5
    case.finish()

    expected = case.expect()
    errors = [report.errors for report in expected.tiles]
    assert errors == [gse.ERROR_UNTERMINATED, gse.ERROR_OVERFLOW, gse.ERROR_MISSING, 0, 0,
                      gse.ERROR_MISSING, 0]
    assert expected.counters["ERRORS"] == 2 << 24 | 44 << 16 | 3 << 8
    return case


def malformed():
    case = Case("malformed", SUMMARIES["malformed"], seed=505)
    sr, sd, ntx = 4, 4, 2
    case.setup(2000, sr, sd, ntx)
    rng = case.rng
    for number, length in ((100, 1000), (101, 2100), (102, 2047), (103, 2049), (104, 2048)):
        points = small_scene(rng, 3)
        case.tile(number, render(points, rng, noise=12), length=length)
        case.packet(number, spots_for(points, sr, sd, ntx, rng))
    case.finish()

    reports = case.expect().tiles
    assert [report.errors for report in reports] == [gse.ERROR_SHORT, gse.ERROR_LONG,
                                                     gse.ERROR_SHORT, gse.ERROR_LONG, 0]
    assert not any(any(flags) for report in reports[:4] for flags in report.flags)
    assert any(any(flags) for flags in reports[4].flags)
    return case


def exact_sample(size, angle):
    """(I, Q) near the phase angle whose magnitude is exactly size."""
    while True:
        for length in range(size, 2 * size):
            a = (round(length * math.cos(angle)), round(length * math.sin(angle)))
            if gse.magnitude(*a) >= size:
                break
        if gse.magnitude(*a) == size:
            return a
        angle += 0.001


# Code-4 targets (r, d, magnitude), which cover 3 by 3 bins and are removed exactly
ELEVEN = [(5, 40, 15000), (30, 50, 14500), (45, 3, 14000), (55, 30, 13500), (70, 60, 13000),
          (80, 20, 12500), (90, 44, 12000), (100, 8, 11500), (110, 36, 11000),
          (120, 52, 10500), (20, 12, 10000)]
SEVENTEEN = [(4, 10, 20000), (11, 30, 19000), (18, 50, 18000), (32, 5, 17000), (39, 25, 16000),
             (46, 45, 15000), (53, 60, 14000), (67, 15, 13000), (74, 35, 12000),
             (81, 55, 11000), (25, 20, 10100), (88, 40, 10000), (95, 0, 9500),
             (102, 20, 9000), (60, 33, 8500), (109, 50, 8000)]
HIDDEN = (89, 41, 10200)


def ranked_tile(rng, layout, hidden=None):
    points = [(r, d, exact_sample(size, rng.uniform(0, 2 * math.pi)), 4, 4)
              for r, d, size in layout]
    tile = render(points)
    if hidden:
        # The hidden sample sits diagonal to a target and opposite to it in phase.
        # It stays below that target until the target is removed, and can then
        # exceed a target found before.
        r, d, size = hidden
        cover = next(a for row, column, a, *_ in points if (row, column) == (r - 1, d - 1))
        rise = exact_sample(size, math.atan2(cover[1], cover[0]) + math.pi)
        i, q = tile[r][d]
        tile[r][d] = (i + rise[0], q + rise[1])
    return tile


def alone(report, spot, entry):
    """True when of the 16 strongest only the given entry flags the detection."""
    chosen = gse.strongest(report.targets)
    _, sr, sd, ntx = report.config
    others = chosen[:entry] + chosen[entry + 1:]
    return (any(gse.ghost_flags(spot, chosen, sr, sd, ntx))
            and not any(gse.ghost_flags(spot, others, sr, sd, ntx)))


def changed_word(address, factor=None, taps=None):
    dim, code, w = address // 64, (address // 8) % 8, address % 8
    old = gse.kernel_taps(KERNELS, dim, code)[2 * w:2 * w + 2]
    if taps is None:
        taps = [(to_fixed(i * factor / 16384), to_fixed(q * factor / 16384)) for i, q in old]
    return gse.kernel_word(*taps)


def kernel():
    case = Case("kernel", SUMMARIES["kernel"], seed=606)
    case.setup(3000, 4, 2, 4)
    rng = case.rng
    first = 64 * 0 + 8 * 5 + 3
    dropped = 64 * 1 + 8 * 4 + 4
    third = 64 * 1 + 8 * 3 + 5
    first_word = changed_word(first, 1.25)
    dropped_word = changed_word(dropped, taps=[(8192, 0), (-8192, 4096)])
    third_word = changed_word(third, -0.75)

    layouts = [
        (7, [(20, 10, 9000, 5, 4), (70, 40, 8000, 3, 3), (110, 55, 7000, 4, 6)]),
        (8, [(30, 20, 9000, 5, 4), (80, 50, 8500, 5, 3), (115, 5, 6000, 2, 4)]),
        (9, [(40, 30, 9000, 5, 3), (90, 60, 8000, 3, 4), (10, 45, 7000, 4, 3)]),
    ]
    configs = [(3000, 4, 2, 4), (2500, 6, 5, 2), (2000, 0, 63, 3), (5000, 3, 6, 2)]
    for k, (number, layout) in enumerate(layouts):
        points = [(r, d, amplitude(rng, size), kr, kd) for r, d, size, kr, kd in layout]
        case.tile(number, render(points, rng, noise=12))
        sr, sd, ntx = configs[k][1:]
        spots = spots_for(points, sr, sd, ntx, rng)
        if ntx == 3:
            spots += [(r, (d + shift) % BINS) for r, d, *_ in points for shift in (3, 16, 21, 32)]
        case.packet(number, sorted(set(spots)))

    loaded = TILE_BEATS
    case.write(KERNEL_ADDR, first, wait=3, argument=loaded)
    case.write(KERNEL_LOW, first_word & 0xFFFFFFFF)
    case.write(KERNEL_HIGH, first_word >> 32)
    case.write(KERNEL_ADDR, dropped)
    case.write(KERNEL_LOW, dropped_word & 0xFFFFFFFF)
    case.write(KERNEL_HIGH, dropped_word >> 32)
    case.read(KERNEL_STATUS)
    case.read(KERNEL_HIGH)
    case.config(*configs[1])
    case.read(THRESHOLD)
    case.read(SIDELOBE)
    case.read(TDM)

    case.read(KERNEL_STATUS, wait=3, argument=2 * TILE_BEATS)
    case.write(KERNEL_ADDR, third, wait=0)
    case.write(KERNEL_LOW, third_word & 0xFFFFFFFF)
    case.write(KERNEL_HIGH, third_word >> 32)
    case.read(KERNEL_STATUS)
    case.read(KERNEL_ADDR)
    case.read(KERNEL_LOW)
    case.read(KERNEL_HIGH)
    case.config(*configs[2])
    case.write(ID, 0x12345678)
    case.write(TILES, 0xFFFFFFFF)
    case.write(KERNEL_STATUS, 0xFFFFFFFF)
    case.read(ID)

    # Detections that only one entry of the 16 strongest flags: its double-bounce
    # or Doppler sidelobe image, and the image of the 17th target, which is out
    case.config(*configs[3], wait=3, argument=3 * TILE_BEATS)
    seventeen = [(50, 40), (60, 39), (109, 56)]
    eleven = [(40, 24), (20, 6)]
    case.tile(10, ranked_tile(rng, SEVENTEEN, HIDDEN))
    case.packet(10, seventeen)
    case.tile(11, ranked_tile(rng, ELEVEN))
    case.packet(11, eleven)
    case.finish()

    # Every kernel write must show in the tile it is meant for, and only there.
    expected = case.expect().tiles
    tiles = [gse.beats_to_tile([beat.data for beat in case.tile_in[TILE_BEATS * k:
                                                                     TILE_BEATS * (k + 1)]])
             for k in range(3)]

    def cleaned(k, changes):
        words = list(KERNELS)
        for address, word in changes:
            words[address] = word
        return gse.clean_tile(tiles[k], configs[k][0], words)[0]

    assert expected[0].cleaned == cleaned(0, [])
    assert expected[0].cleaned != cleaned(0, [(first, first_word)])
    assert expected[1].cleaned == cleaned(1, [(first, first_word)])
    assert expected[1].cleaned != cleaned(1, [])
    assert expected[1].cleaned != cleaned(1, [(first, first_word), (dropped, dropped_word)])
    assert expected[2].cleaned != cleaned(2, [(first, first_word)])
    assert expected[2].cleaned != cleaned(2, [(first, first_word), (third, third_word),
                                              (dropped, dropped_word)])

    # The hidden sample is found right after the target that covered it, above
    # the one before, and the next target follows it. The last of the 11 ends
    # at place 10 of the list.
    report = expected[3]
    found = [(target.range, target.doppler, target.magnitude) for target in report.targets]
    assert found == SEVENTEEN[:12] + [HIDDEN] + SEVENTEEN[12:]
    chosen = gse.strongest(report.targets)
    assert (chosen[10].range, chosen[10].doppler) == HIDDEN[:2]
    assert alone(report, seventeen[0], 11) and alone(report, seventeen[1], 15)
    assert flags_at(report, *seventeen[1]) == (False, True, False)
    assert not any(flags_at(report, *seventeen[2]))
    report = expected[4]
    assert [(target.range, target.doppler) for target in report.targets] == \
        [(r, d) for r, d, _ in ELEVEN]
    assert alone(report, eleven[0], 10) and alone(report, eleven[1], 10)
    return case


def lone_image(chosen, entry, sr, sd, ntx):
    """An image of chosen[entry] that no image of the other entries is near."""
    target = chosen[entry]
    others = chosen[:entry] + chosen[entry + 1:]
    for places in images(target.range, target.doppler, sr, sd, ntx).values():
        for spot in places:
            if not any(gse.ghost_flags(spot, others, sr, sd, ntx)):
                return spot
    raise ValueError(f"every image of entry {entry} is near another entry's image")


def threshold_tile(threshold):
    # One sample in every bank and lane, each exactly at the threshold. Every sum
    # 30 * hi + 15 * lo is 32 times the threshold, so the smallest error in a
    # magnitude stops the loop early. lo runs through odd multiples of 8, and the
    # signs and the larger part vary.
    tile = empty_tile()
    total = 32 * threshold // 15
    assert 15 * total == 32 * threshold
    taken = []
    for n in range(32):
        bank, lane = n // 4, n % 4
        r, d = bank + 8 * ((5 * n + 3) % 16), lane + 4 * ((7 * n) % 16)
        assert separated((r, d), taken, 3)
        taken.append((r, d))
        low = 8 + 16 * n
        high = (total - low) // 2
        tile[r][d] = [(high, low), (low, -high), (-high, -low), (-low, high)][n % 4]
        assert gse.magnitude(*tile[r][d]) == threshold
    return tile


def rising_tile(rng, layout, rises):
    """Code-4 targets of exact magnitudes, each rise hidden diagonal to its cover."""
    points = [(r, d, exact_sample(size, rng.uniform(0, 2 * math.pi)), 4, 4)
              for r, d, size in layout]
    tile = render(points)
    for r, d, size in rises:
        cover = next(a for row, column, a, *_ in points if (row, column) == (r - 1, d - 1))
        rise = exact_sample(size, math.atan2(cover[1], cover[0]) + math.pi)
        i, q = tile[r][d]
        tile[r][d] = (i + rise[0], q + rise[1])
    return tile


# Six targets of the magnitude of the ties case's peaks
EQUAL = [(8, 12, 18750), (17, 44, 18750), (26, 20, 18750), (35, 56, 18750), (44, 4, 18750),
         (53, 34, 18750)]

# A rise behind the fifth target that goes to place 4 of the list
RISE = [(6, 10, 20000), (14, 40, 19000), (22, 20, 18000), (30, 54, 16500), (38, 30, 16000),
        (46, 6, 15000), (54, 46, 14000)]
RISE_HIDDEN = [(39, 31, 17000)]

# The first target (16,000) sinks to place 16 as 15 rises pass it, and a
# sixteenth rise then beats it by only 100
CUT_FIRST = (20, 10, 16000)
CUT_COVERS = [(r, d) for r in (68, 76, 84, 92, 100, 108, 116) for d in (4, 16, 28, 40, 52)][:15]
CUT_COVERS.append((40, 40))
CUT_LAYOUT = [CUT_FIRST] + [(r, d, 15800 - 75 * k) for k, (r, d) in enumerate(CUT_COVERS)]
CUT_HIDDEN = ([(r + 1, d + 1, 16950 - 40 * k) for k, (r, d) in enumerate(CUT_COVERS[:15])]
              + [(CUT_COVERS[15][0] + 1, CUT_COVERS[15][1] + 1, 16100)])

# Sixteen targets within SR of range 0, so that every entry has a low sidelobe
# image that would wrap
EDGE_PLACES = ([(1, d) for d in range(2, 64, 8)] + [(4, d) for d in range(6, 64, 16)]
               + [(7, d) for d in range(14, 64, 16)])


def ranking():
    case = Case("ranking", SUMMARIES["ranking"], seed=707)
    threshold, sr, sd, ntx = 12000, 8, 0, 1
    case.setup(threshold, sr, sd, ntx)
    rng = case.rng
    edge_sizes = list(range(20000, 12000, -500))
    rng.shuffle(edge_sizes)
    tiles = [
        (0x0300, threshold_tile(threshold)),
        (0x0301, rising_tile(rng, EQUAL, [])),
        (0x0302, rising_tile(rng, RISE, RISE_HIDDEN)),
        (0x0303, rising_tile(rng, CUT_LAYOUT, CUT_HIDDEN)),
        (0x0304, rising_tile(rng, [(r, d, size) for (r, d), size in
                                   zip(EDGE_PLACES, edge_sizes)], [])),
    ]
    lone, wrapped = {}, {}
    for number, tile in tiles:
        case.tile(number, tile)
        if number == 0x0300:
            case.packet(number)
            continue
        _, targets = gse.clean_tile(tile, threshold, KERNELS)
        chosen = gse.strongest(targets)
        spots = [lone_image(chosen, entry, sr, sd, ntx) for entry in range(len(chosen))]
        lone[number] = list(spots)
        if number == 0x0303:
            spots.append(images(*CUT_FIRST[:2], sr, sd, ntx)["double"][0])
        if number == 0x0304:
            wrapped = {((t.range - sr) % ROWS, t.doppler): t for t in chosen}
            spots += list(wrapped)
        case.packet(number, spots)

    # A tile that stops at its first search. Its packet opens at the end of the
    # load, and its tlast comes 800 cycles later, when the drain has started and
    # the deadline is still far off.
    late = 0x0305
    case.tile(late, render([], rng, noise=400))
    end = len(case.tile_in)
    case.packet(late, [(9, 9)], last=False, wait=3, argument=end)
    case.det_in.append(DetBeat(detection(rng, 10, 10), False, True, 2, 800))
    case.finish()

    reports = case.expect().tiles
    assert [report.errors for report in reports] == [0] * 6
    found = [[(target.range, target.doppler, target.magnitude) for target in report.targets]
             for report in reports]

    # Every peak at the threshold is taken, and nothing else
    assert len(found[0]) == 32 and all(size == threshold for *_, size in found[0])
    assert found[1] == EQUAL
    assert found[2] == RISE[:5] + RISE_HIDDEN + RISE[5:]
    assert found[3] == [CUT_FIRST] + [place for pair in zip(CUT_LAYOUT[1:], CUT_HIDDEN)
                                      for place in pair]
    chosen = gse.strongest(reports[3].targets)
    assert CUT_FIRST[:2] not in [(target.range, target.doppler) for target in chosen]
    assert (chosen[-1].range, chosen[-1].doppler) == CUT_HIDDEN[-1][:2]
    assert not any(flags_at(reports[3], *images(*CUT_FIRST[:2], sr, sd, ntx)["double"][0]))
    assert len(found[4]) == 16 and all(r < sr for r, *_ in found[4])
    for spot, target in wrapped.items():
        assert not any(flags_at(reports[4], *spot))
        assert gse.near(spot, ((target.range - sr) % ROWS, target.doppler))
    for report in reports[1:5]:
        assert all(any(flags_at(report, *spot)) for spot in lone[report.number])
    assert len(reports[5].detections) == 2 and not reports[5].targets
    return case


def flagged():
    case = Case("flagged", SUMMARIES["flagged"], seed=808)
    sr, sd, ntx = 3, 2, 4
    case.setup(8000, sr, sd, ntx)
    rng = case.rng
    r, d = 40, 20
    case.tile(0x4000, render([(r, d, amplitude(rng, 12000), 4, 4)]))
    near_images = sorted({(row + dr, (column + dd) % BINS)
                          for places in images(r, d, sr, sd, ntx).values()
                          for row, column in places
                          for dr in (-1, 0, 1) for dd in (-1, 0, 1)})
    case.packet(0x4000, [rng.choice(near_images) for _ in range(gse.MAX_DETECTIONS)])
    case.repeat(128)
    case.finish()

    expected = case.expect()
    assert all(len(report.targets) == 1 and all(any(flags) for flags in report.flags)
               for report in expected.tiles)
    assert expected.counters["FLAGGED"] == 32768
    return case


# ECO 1 (release 1.2): TDM images of three transmitters
#
# The cases below use code-4 targets of exact magnitudes, which cover 3 by 3 bins
# and are removed exactly, so every tile makes one iteration more than it has
# targets. Each case reads ID first, so that wherever the bench starts it after a
# reset, the first frame after that reset reads the version.

NEAR = [(dr, dd) for dr in (-1, 0, 1) for dd in (-1, 0, 1)]
FAR = [(-2, 0), (2, 0), (0, -2), (0, 2)]


def exact_points(rng, layout):
    return [(r, d, exact_sample(size, rng.uniform(0, 2 * math.pi)), 4, 4) for r, d, size in layout]


def around(spot, steps):
    """Positions at the given (range, Doppler) steps from a spot, inside the tile."""
    r, d = spot
    return [(r + dr, (d + dd) % BINS) for dr, dd in steps if 0 <= r + dr < ROWS]


def near_offset(spot, targets, offsets):
    """True when the spot lies within one bin of (r, d + c) of a target, for c in offsets.

    Written from the specification's rule, apart from the model, as a check of it."""
    rd, dd = spot
    return any(abs(rd - r) <= 1 and min((dd - d - c) % BINS, (d + c - dd) % BINS) <= 1
               for r, d in targets for c in offsets)


def ntx_tile(case, tiles_before, threshold, sr, sd, ntx, value=None):
    """Configuration for the next tile, written once the previous tile is loaded, and read back."""
    case.config(threshold, sr, sd, ntx if value is None else value, wait=3,
                argument=tiles_before * TILE_BEATS)
    case.read(SIDELOBE)
    case.read(TDM)


# Tile 1 of tdm_images (r, d, magnitude): targets at range 0 and 127, and images
# that wrap past bin 63 (50 + 21, 50 + 43, 30 + 43, 42 + 43, 21 + 43, 63 + 21 and
# 63 + 43), with images at 63 and 0 themselves (42 + 21 and 21 + 43)
EDGE_TDM = [(0, 50, 16000), (127, 30, 15000), (64, 42, 14000), (90, 21, 13000), (30, 0, 12000),
            (100, 63, 11000)]
# Offsets of the images of NTX 2 and 4, which NTX 3 must not flag
OTHER_OFFSETS = (16, 32, 48)

# Tiles 2 to 4 of tdm_images: 17 targets, each in rows of its own. (0, 21) has its
# double bounce (0, 42) on its +21 image and, with SD 22, its Doppler sidelobes
# (0, 43) and (0, 63) beside its images (0, 42) and (0, 0). (3, 0) has its double
# bounce on its range sidelobe (SR 3). The last target is the 17th, whose images
# must flag nothing.
SEVENTEEN_TDM = [(0, 21), (3, 0), (10, 5), (20, 40), (27, 12), (35, 55), (42, 30), (50, 3),
                 (57, 47), (66, 20), (73, 60), (81, 35), (88, 8), (96, 50), (104, 25), (112, 58),
                 (120, 12)]
COINCIDENT = [(0, 42), (0, 0), (1, 41), (0, 1), (0, 44), (0, 62), (6, 0), (3, 21), (20, 10),
              (10, 26), (10, 25), (10, 48), (10, 49), (10, 46)]
# Tile 3 of tdm_images: 17 targets in rows 0 to 48, three rows apart, so that every
# entry of the 16 strongest has a double-bounce image, each in a row of its own. Each
# entry's Doppler bin is the complement of that entry's in tile 4, so that over the
# two tiles every bit of every entry's bin is both 0 and 1 beside a Doppler sidelobe.
LOW_TDM = [(3 * k, 63 - d) for k, (_, d) in enumerate(SEVENTEEN_TDM)]
# Tile 5 of tdm_images: 16 targets eight rows apart. In every entry's rows, detections
# one and two rows off each TDM image, and beside and off its high range sidelobe (SR 3)
SPREAD_TDM = [(4 + 8 * k, (29 * k + 7) % BINS) for k in range(16)]
ROW_STEPS = [(-2, 0), (-1, 0), (1, 0), (2, 0)]
SIDELOBE_STEPS = [(0, -1), (0, 1), (-1, 0), (1, 0)]
# Every Doppler offset of a TDM image of NTX 2, 3 or 4
TDM_OFFSETS_ALL = (16, 21, 32, 43, 48)


def entry_spots(r, d, offsets):
    """Detections in a target's row: the target itself, each image of offsets and the bins
    beside it, two bins off the first image, and the offsets of the other counts' images."""
    spots = [(r, d)]
    for c in TDM_OFFSETS_ALL:
        image = (d + c) % BINS
        if c in offsets:
            steps = (-2, -1, 0, 1, 2) if c == offsets[0] else (-1, 0, 1)
            spots += [(r, (image + step) % BINS) for step in steps]
        else:
            spots.append((r, image))
    return spots


def tdm_images():
    case = Case("tdm_images", "TDM images of three transmitters (ECO 1), over five tiles with "
                "NTX 3, 4, 2, 3 and 3, written between the tiles and read back. Tile 1 has targets at "
                "range 0 and 127 and images that wrap past bin 63, with detections at 0 and 1 bin "
                "in range and Doppler from each image at +21 and +43 (flagged) and at 2 bins (not "
                "flagged), and at +16, +32 and +48 (not flagged). Tiles 2 to 4 have 17 targets in "
                "rows of their own, with NTX 4, 2 and 3: in the row of each entry of the 16 "
                "strongest, detections at and one bin beside each image of the tile's NTX, two "
                "bins off one of them, and at the other counts' offsets, which only that entry "
                "can flag, detections on each entry's double-bounce and sidelobe images, and the "
                "images of the 17th target, which flag nothing. Tile 3 (SR 2, SD 9) has all its "
                "targets in rows 0 to 48, so that every entry has a double bounce. Tile 4 (SR 3, "
                "SD 22) has double-bounce and sidelobe images on and beside the TDM images of the "
                "same targets, so that every mix of the three flags occurs. Tiles 3 and 4 also "
                "have a detection in a range sidelobe row of each entry, 17 or 5 bins off its "
                "Doppler bin, which must not flag. Tile 5 (SR 3) has 16 "
                "targets eight rows apart, with detections one and two rows off each entry's TDM "
                "images and beside and off its high range sidelobe. ID is read first (threshold "
                "5000).",
                seed=909)
    threshold = 5000
    case.read(ID)
    case.setup(threshold, 0, 0, 3)
    rng = case.rng
    edge_tile = render(exact_points(rng, EDGE_TDM), rng, noise=8)
    places = [(r, d) for r, d, _ in EDGE_TDM]
    spots = []
    for r, d in places:
        spots.append((r, d))
        for c in (21, 43):
            image = (r, (d + c) % BINS)
            spots += around(image, NEAR) + around(image, FAR)
        spots += [(r, (d + c) % BINS) for c in OTHER_OFFSETS]
    case.tile(0x0E00, edge_tile)
    case.packet(0x0E00, sorted(set(spots)))

    sizes = list(range(20000, 11500, -500))
    seventeen_tile = render(exact_points(rng, [(r, d, size) for (r, d), size in
                                               zip(SEVENTEEN_TDM, sizes)]), rng, noise=8)
    low_tile = render(exact_points(rng, [(r, d, size) for (r, d), size in zip(LOW_TDM, sizes)]),
                      rng, noise=8)
    spread_tile = render(exact_points(rng, [(r, d, size) for (r, d), size in zip(SPREAD_TDM, sizes)]),
                         rng, noise=8)
    tiles = ((0x0E01, 0, 0, 4, SEVENTEEN_TDM, seventeen_tile), (0x0E02, 2, 9, 2, LOW_TDM, low_tile),
             (0x0E03, 3, 22, 3, SEVENTEEN_TDM, seventeen_tile), (0x0E04, 3, 0, 3, SPREAD_TDM, spread_tile))
    for k, (number, sr, sd, ntx, layout, tile) in enumerate(tiles):
        ntx_tile(case, k + 1, threshold, sr, sd, ntx)
        case.tile(number, tile)
        chosen_places, last = layout[:gse.STRONGEST], layout[-1]
        if number == 0x0E04:
            spots = [spot for r, d in chosen_places
                     for spot in around((r, (d + 21) % BINS), ROW_STEPS) + around((r, (d + 43) % BINS), ROW_STEPS)
                     + around((r + sr, d), SIDELOBE_STEPS) + around((r - sr, d), SIDELOBE_STEPS)]
            # The last entry's high sidelobe lies on row 127: range does not wrap to row 0
            spots.append((0, chosen_places[-1][1]))
            spots = sorted(set(spots))
            assert len(spots) <= gse.MAX_DETECTIONS, (number, len(spots))
            case.packet(number, spots)
            continue
        spots = [spot for r, d in chosen_places for spot in entry_spots(r, d, gse.tdm_offsets(ntx))]
        spots += [(last[0], (last[1] + c) % BINS) for c in gse.tdm_offsets(ntx)]
        # Each entry's double bounce and sidelobes
        for r, d in chosen_places:
            for kind in ("double", "sidelobe"):
                spots += images(r, d, sr, sd, ntx)[kind]
        if ntx == 3:
            # and the low sidelobe of (3, 0) lies on row 0: range does not wrap to row 127
            spots += COINCIDENT + [(127, 0)]
        # In a range sidelobe's row, Doppler bins well off the target's, which must not flag
        # (17 and 5 bins differ from 1 in one bit, -1 and 0 in two or three)
        bins = {2: 17, 3: 5}.get(sr)
        if bins:
            spots = sorted(set(spots))
            targets = gse.strongest([gse.Target(n, r, d, (0, 0), 30000 - n, 4, 4)
                                     for n, (r, d) in enumerate(layout)])
            extra = []
            for r, d in chosen_places:
                for row in (r + sr, r - sr):
                    spot = (row, (d + bins) % BINS)
                    if 0 <= row < ROWS and spot not in spots + extra \
                            and not any(gse.ghost_flags(spot, targets, sr, sd, ntx)):
                        extra.append(spot)
                        break
            assert len(extra) >= 14, (number, len(extra))
            spots += extra[:gse.MAX_DETECTIONS - len(spots)]
        spots = sorted(set(spots))
        assert len(spots) <= gse.MAX_DETECTIONS, (number, len(spots))
        case.packet(number, spots)
    case.finish()

    reports = case.expect().tiles
    assert [len(report.targets) for report in reports] == [6, 17, 17, 17, 16]
    assert [report.config[1:] for report in reports] == [(0, 0, 3), (0, 0, 4), (2, 9, 2), (3, 22, 3),
                                                         (3, 0, 3)]
    first = reports[0]
    assert [(t.range, t.doppler) for t in first.targets] == places
    for data, flags in zip(first.detections, first.flags):
        spot = gse.detection_position(data)
        assert flags[2] == near_offset(spot, places, (21, 43)), spot
    # Wrapped images flag across 63 and 0, range 0 and 127 flag one row in, not two
    for spot in ((0, 7), (1, 6), (0, 29), (127, 9), (126, 8), (64, 0), (64, 62), (90, 63), (90, 1),
                 (100, 20), (100, 42)):
        assert flags_at(first, *spot)[2], spot
    for spot in ((2, 7), (0, 31), (125, 51), (64, 1), (64, 61), (90, 62), (90, 2), (127, 46)):
        assert not flags_at(first, *spot)[2], spot

    # Tile 5: one row off an image flags, two rows off do not, and the same for the sidelobe,
    # each from its own entry alone
    report = reports[4]
    chosen = gse.strongest(report.targets)
    assert [(t.range, t.doppler) for t in chosen] == SPREAD_TDM
    for entry, (r, d) in enumerate(SPREAD_TDM):
        others = chosen[:entry] + chosen[entry + 1:]
        for c in (21, 43):
            for spot in around((r, (d + c) % BINS), ROW_STEPS):
                assert flags_at(report, *spot)[2] == (abs(spot[0] - r) == 1), spot
                assert not gse.ghost_flags(spot, others, 3, 0, 3)[2], spot
        for side in (r + 3, r - 3):
            for spot in around((side, d), SIDELOBE_STEPS):
                assert flags_at(report, *spot)[1], spot
                assert not gse.ghost_flags(spot, others, 3, 0, 3)[1], spot
    assert SPREAD_TDM[-1][0] + 3 == 127 and not any(flags_at(report, 0, SPREAD_TDM[-1][1]))

    # In tiles 2 to 4 each detection in an entry's row gets its TDM flag from that entry alone
    for report, (*_, layout, _) in zip(reports[1:4], tiles):
        _, sr, sd, ntx = report.config
        chosen = gse.strongest(report.targets)
        chosen_places, last = layout[:gse.STRONGEST], layout[-1]
        assert [(t.range, t.doppler) for t in chosen] == chosen_places
        for r, d in chosen_places:
            for kind, bit in (("double", 0), ("sidelobe", 1)):
                assert all(flags_at(report, *spot)[bit] for spot in images(r, d, sr, sd, ntx)[kind])
        for entry, (r, d) in enumerate(chosen_places):
            others = chosen[:entry] + chosen[entry + 1:]
            for spot in entry_spots(r, d, gse.tdm_offsets(ntx)):
                assert flags_at(report, *spot)[2] == near_offset(spot, [(r, d)], gse.tdm_offsets(ntx))
                assert not gse.ghost_flags(spot, others, sr, sd, ntx)[2], (report.number, spot)
        for c in gse.tdm_offsets(ntx):
            assert not any(flags_at(report, last[0], (last[1] + c) % BINS))
    last_report = reports[3]
    assert not any(flags_at(last_report, 127, 0))
    mixes = {sum(flag << bit for bit, flag in enumerate(flags)) for flags in last_report.flags}
    assert mixes >= set(range(1, 8)), sorted(mixes)
    assert flags_at(last_report, 0, 42) == (True, True, True)
    return case


# Layouts of tdm_values, one a tile (r, d, magnitude), with NTX and the value written
VALUE_TILES = [
    (0, 0x00000000, [(20, 10, 15000), (45, 40, 12000), (60, 60, 9000)]),
    (1, 0x00000001, [(100, 20, 8000)]),
    (5, 0x0000000D, [(40, 50, 13000), (80, 15, 10000), (120, 35, 7000)]),
    (6, 0x7FFFFFFE, [(15, 25, 16000), (55, 45, 12500), (95, 5, 9500)]),
    (7, 0xFFFFFFFF, [(33, 61, 15500), (77, 28, 11500), (127, 47, 8500)]),
]
VALUE_OFFSETS = (16, 21, 32, 43, 48)


def tdm_values():
    case = Case("tdm_values", "TDM values that act as 1 (ECO 1): five tiles with NTX 0, 1, 5, 6 "
                "and 7, written between the tiles with other bits set (0xD, 0x7FFFFFFE, "
                "0xFFFFFFFF) and read back, each with detections at and one bin beside the "
                "Doppler offsets 16, 21, 32, 43 and 48 of its targets, none of which is flagged, "
                "and at their double-bounce images, which are. The second tile has one target, "
                "and detections at the double-bounce images of the first tile's three, which "
                "must not flag. ID is read first, and the "
                "set-up ends by writing kernel word 0 again, so that the kernel registers read "
                "back other values than in the other cases (threshold 5000, no sidelobe images).",
                seed=1010)
    threshold = 5000
    case.read(ID)
    case.setup(threshold, 0, 0, 0)
    # Word 0 written again with its own value, so that the closing reads of KERNEL_ADDR,
    # KERNEL_LOW and KERNEL_HIGH give 0 and word 0's halves, where the set-up of every
    # other case ends on word 127 (bit 22 of word 0's high half is clear, 127's set)
    case.write(KERNEL_ADDR, 0, wait=5)
    case.write(KERNEL_LOW, KERNELS[0] & 0xFFFFFFFF)
    case.write(KERNEL_HIGH, KERNELS[0] >> 32)
    case.read(KERNEL_STATUS, wait=5)
    case.setup_lines = len(case.ring)
    rng = case.rng
    for k, (ntx, value, layout) in enumerate(VALUE_TILES):
        if k:
            ntx_tile(case, k, threshold, 0, 0, ntx, value)
        case.tile(0x0F00 + ntx, render(exact_points(rng, layout), rng, noise=8))
        spots = []
        if k:
            # The images of the previous tile's targets, which stay in the list's unused places
            spots += [(2 * r, 2 * d % BINS) for r, d, _ in VALUE_TILES[k - 1][2] if 2 * r < ROWS]
        for r, d, _ in layout:
            spots.append((r, d))
            for c in VALUE_OFFSETS:
                spots += around((r, (d + c) % BINS), [(0, -1), (0, 0), (0, 1), (-1, 0), (1, 0)])
            if 2 * r < ROWS:
                spots.append((2 * r, 2 * d % BINS))
        case.packet(0x0F00 + ntx, sorted(set(spots)))
    case.finish()

    expected = case.expect()
    reports = expected.tiles
    assert [report.config[3] for report in reports] == [ntx for ntx, _, _ in VALUE_TILES]
    # ID, the set-up's two KERNEL_STATUS reads, then SIDELOBE and TDM after each write
    assert expected.ring_out[0].data == gse.ID_VALUE
    assert [read.data for read in expected.ring_out[4:12:2]] == [1, 5, 6, 7]
    closing = [read.data for read in expected.ring_out[-5:-2]]
    assert closing == [0, KERNELS[0] & 0xFFFFFFFF, KERNELS[0] >> 32]
    assert not (KERNELS[0] >> 54) & 1 and (KERNELS[127] >> 54) & 1
    for report, (ntx, _, layout) in zip(reports, VALUE_TILES):
        assert len(report.targets) == len(layout)
        doubles = {(2 * r, 2 * d % BINS) for r, d, _ in layout if 2 * r < ROWS}
        for data, flags in zip(report.detections, report.flags):
            spot = gse.detection_position(data)
            assert not flags[1] and not flags[2], (ntx, spot)
            assert flags[0] == any(gse.near(spot, image) for image in doubles), (ntx, spot)
    return case


# Layouts of tdm_reset (r, d, magnitude)
RESET_TILES = [
    (0x0D00, [(0, 60, 15000), (45, 22, 13000), (127, 43, 11000), (80, 5, 9000)]),
    (0x0D01, [(1, 21, 14000), (63, 42, 12000), (126, 0, 10000)]),
]


def tdm_reset():
    case = Case("tdm_reset", "TDM images of three transmitters (ECO 1) with one configuration "
                "throughout, for the reset runs, which start the case again after each reset: two "
                "tiles whose targets lie at range 0, 1, 126 and 127 and whose images wrap past bin "
                "63, with detections at 0 and 1 bin from each image at +21 and +43 and at 2 bins, "
                "and at the targets' double-bounce and sidelobe images. ID is read first "
                "(threshold 5000, SR 2, SD 5, NTX 3).", seed=1111)
    sr, sd, ntx = 2, 5, 3
    case.read(ID)
    case.setup(5000, sr, sd, ntx)
    rng = case.rng
    for number, layout in RESET_TILES:
        case.tile(number, render(exact_points(rng, layout), rng, noise=8))
        spots = []
        for r, d, _ in layout:
            for c in (21, 43):
                image = (r, (d + c) % BINS)
                spots += around(image, NEAR) + around(image, FAR)
            for kind in ("double", "sidelobe"):
                spots += images(r, d, sr, sd, ntx)[kind]
        case.packet(number, sorted(set(spots)))
    case.finish()

    for report, (_, layout) in zip(case.expect().tiles, RESET_TILES):
        places = [(r, d) for r, d, _ in layout]
        assert [(t.range, t.doppler) for t in report.targets] == places
        assert report.config == (5000, sr, sd, ntx)
        for data, flags in zip(report.detections, report.flags):
            spot = gse.detection_position(data)
            assert flags[2] == near_offset(spot, places, (21, 43)), spot
        for r, d, _ in layout:
            for kind, bit in (("double", 0), ("sidelobe", 1)):
                assert all(flags_at(report, *spot)[bit] for spot in images(r, d, sr, sd, ntx)[kind])
    return case


# The cases of release 1.1. Their inputs stay as committed then, and their
# outputs are the replay of those inputs through the model of ECO 1, since
# drawing spots for the new images of NTX 3 would shift every later draw of the
# kernel case. Their generators stay as they were written.
CASES = (workload, edges, ties, matching, malformed, kernel, ranking, flagged)

# The cases that ECO 1 adds, which this generator writes
ECO1_CASES = (tdm_images, tdm_values, tdm_reset)


# Output files

def ring_word(frame):
    return ((frame.data & 0xFFFFFFFF) | (frame.address & 0xFF) << 32 | int(frame.write) << 40
            | frame.wait << 44 | frame.argument << 48)


def tile_in_word(beat):
    return (beat.data | (beat.user & 0xFFFF) << 128 | int(beat.last) << 144 | beat.wait << 148
            | beat.argument << 152)


def det_in_word(beat):
    return (beat.data | int(beat.header) << 64 | int(beat.last) << 65 | beat.wait << 68
            | beat.argument << 72)


def tile_out_word(beat):
    return beat.data | (beat.user & 0xFFFF) << 128 | int(beat.last) << 144


def res_out_word(beat):
    return beat.data | int(beat.user) << 64 | int(beat.last) << 65


def ring_expect_word(read):
    return read.data | int(read.compare) << 32


def hex_lines(words, digits):
    lines = []
    for word in words:
        if word >> (4 * digits):
            raise ValueError(f"{word:x} does not fit in {digits} hex digits")
        lines.append(f"{word:0{digits}x}\n")
    return "".join(lines)


def estimated_cycles(case):
    """Rough core-cycle count of a case, for keeping the runs short."""
    polls = 6
    setup = (case.setup_lines + polls * (gse.KERNEL_WORDS - 1)) * gse.RING_CYCLE
    tiles = sum(min(len(packet.beats), TILE_BEATS) + max(len(packet.beats) - TILE_BEATS, 0)
                + report.searches * 430 + TILE_BEATS
                for packet, report in zip(gse.Block(case.ring, case.tile_in, case.det_in)
                                          .packets, case.expect().tiles))
    return setup + tiles


def first_play(lines, plays, skip=0):
    """Lines of the first play of a stream, which every later play repeats."""
    size = len(lines) // plays
    assert size * plays == len(lines)
    for play in range(1, plays):
        assert lines[play * size + skip:(play + 1) * size] == lines[skip:size]
    return lines[:size]


def case_files(ring, tile_in, det_in, expected, plays=1):
    """Text of every file of a case, from its inputs over all plays and their expected outputs."""
    streams = {
        "tile_in": first_play(tile_in, plays, skip=1),
        "det_in": first_play(det_in, plays),
        "tile_out": first_play(expected.tile_out, plays),
        "res_out": first_play(expected.res_out, plays),
    }
    files = {
        "ring.hex": hex_lines(map(ring_word, ring), 18),
        "tile_in.hex": hex_lines(map(tile_in_word, streams["tile_in"]), 44),
        "det_in.hex": hex_lines(map(det_in_word, streams["det_in"]), 24),
        "tile_out.hex": hex_lines(map(tile_out_word, streams["tile_out"]), 37),
        "res_out.hex": hex_lines(map(res_out_word, streams["res_out"]), 17),
        "ring_expect.hex": hex_lines(map(ring_expect_word, expected.ring_out), 9),
    }
    reads = sum(1 for frame in ring if not frame.write)
    assert reads == len(expected.ring_out)
    counts = [len(ring), len(streams["tile_in"]), len(streams["det_in"]),
              len(streams["tile_out"]), len(streams["res_out"]), len(expected.ring_out),
              len(expected.tiles) // plays]
    if plays > 1:
        counts.append(plays)
    files["counts.hex"] = hex_lines(counts, 8)
    return files, counts


def write_case(case, folder):
    expected = case.expect()
    if expected.unused_detection_beats:
        raise gse.ModelError(f"{case.name}: {expected.unused_detection_beats} det_in beats "
                             "are never taken")
    assert case.tile_count == len(expected.tiles)
    files, counts = case_files(case.ring, case.tile_in, case.det_in, expected, case.plays)
    os.makedirs(folder, exist_ok=True)
    for name, text in files.items():
        with open(os.path.join(folder, name), "w") as handle:
            handle.write(text)
    return counts


# Committed cases read back, for the model's tests and for a replay

INPUT_FILES = ("ring.hex", "tile_in.hex", "det_in.hex")
OUTPUT_FILES = ("tile_out.hex", "res_out.hex", "ring_expect.hex", "counts.hex")


def read_words(folder, name):
    with open(os.path.join(folder, name)) as handle:
        return [int(line, 16) for line in handle]


def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def read_case(folder):
    """Inputs of a case folder over all its plays: (ring, tile_in, det_in, plays)."""
    counts = read_words(folder, "counts.hex")
    plays = counts[7] if len(counts) > 7 else 1
    ring = [RingFrame(bool(field(w, 40, 1)), field(w, 32, 8), field(w, 0, 32), field(w, 44, 4),
                      field(w, 48, 24)) for w in read_words(folder, "ring.hex")]
    tile_in = [TileBeat(field(w, 0, 128), field(w, 128, 16), bool(field(w, 144, 1)),
                        field(w, 148, 4), field(w, 152, 24))
               for w in read_words(folder, "tile_in.hex")]
    det_in = [DetBeat(field(w, 0, 64), bool(field(w, 64, 1)), bool(field(w, 65, 1)),
                      field(w, 68, 4), field(w, 72, 24)) for w in read_words(folder, "det_in.hex")]
    if tile_in:
        first = tile_in[0]
        again = [TileBeat(first.data, first.user, first.last)] + tile_in[1:]
        tile_in = tile_in + again * (plays - 1)
    return ring, tile_in, det_in * plays, plays


def replay(folder):
    """The case's inputs through this model: (files, expected), files as case_files gives them."""
    ring, tile_in, det_in, plays = read_case(folder)
    expected = gse.Block(ring, tile_in, det_in).run()
    if expected.unused_detection_beats:
        raise gse.ModelError(f"{folder}: {expected.unused_detection_beats} det_in beats are "
                             "never taken")
    files, _ = case_files(ring, tile_in, det_in, expected, plays)
    return files, expected


README = """\
Testbench cases
===============

Every file in the folders below is written from the reference model, so no
file here is edited by hand. The generator ``model/cases.py`` writes the cases
that ECO 1 adds (``tdm_images``, ``tdm_values`` and ``tdm_reset``) and this
file. To change one of them, change the generator and run it again from the top
of the repository::

    python3 model/cases.py tests/cases

The generator uses fixed seeds and writes the same files on every run. It
refuses a case whose expected output would depend on the block's exact timing,
such as a detection packet that ends close to its deadline or a kernel write
during a tile load.

The cases of release 1.1 (``workload`` to ``flagged``) are not generated again
from their seeds, since drawing spots for the new images of ``NTX = 3`` would
shift every later draw of the kernel case. Their inputs stay as committed in
release 1.1. Their expected outputs are those inputs played through the model
of ECO 1 (release 1.2), which changed 13 words against release 1.1's: the
``ID`` reads, and in ``kernel``, whose third tile has ``NTX = 3``, the TDM flags
of the detections within one bin of a +21 or +43 image and the ``FLAGGED`` read
that counts them. ``model/test_model.py`` checks every committed output against
the model.

Cases
-----

{cases}

Every case starts right after a reset of the testbench. Its ``ring.hex`` begins
with the set-up (in the cases of ECO 1, after a read of ``ID``, so that the
first frame after a reset reads the version): ``THRESHOLD``, ``SIDELOBE`` and
``TDM``, then the 128 kernel words, each written as ``KERNEL_ADDR``,
``KERNEL_LOW`` and ``KERNEL_HIGH``, with every ``KERNEL_ADDR`` line after the
first waiting for the pending bit to clear. The set-up ends with a read of ``KERNEL_STATUS`` that
waits in the same way, so the last kernel word has been written before the
first tile. The first ``tile_in`` beat waits for the whole set-up. Every case
ends with a read of every register, 64 ring cycles after the last expected
output beat, when the status copy has settled.

A case that needs more tiles than the files can hold is played more than once.
Its ``tile_in``, ``det_in``, ``tile_out`` and ``res_out`` files hold one play,
and the testbench offers and expects them again for each further play, which
starts at once without the wait of its first ``tile_in`` line. Every other line
of these streams has wait kind 0. The ring files cover the whole case, so the
closing reads see the counters of every play.

Kernels
-------

The kernels are the point response of a 256-point range FFT and a 64-point
Doppler FFT with a periodic Hamming window. Kernel ``k`` is the response
sampled at an offset of ``(k - 4) / 8`` bin and divided by its own sample at
tap 8, then rounded to the nearest LSB. Tap 8 of every kernel is therefore
16,384 + 0j, and ``Kr[8] * Kd[8]`` is exactly 1.0 for every pair of codes.
Because of the window, taps 6 and 10 of code 4 are exactly zero.

The offset ladder reads codes 2 to 6 of this response back as the same code,
so a target drawn with those codes is removed exactly (up to noise and its
neighbours). Codes 0, 1 and 7 are read as 1, 2 and 6, and leave a residue that
later iterations pick up. The cases draw their targets with codes 2 to 6.

File format
-----------

Each file holds one hex word per line, most significant digit first, with a
fixed number of digits and no comments or blank lines. Bits not listed are
zero. All ring frames go to node 2.

=================== ====== ================================================================
File                Digits Fields
=================== ====== ================================================================
``counts.hex``      8      line counts of ``ring.hex``, ``tile_in.hex``, ``det_in.hex``,
                           ``tile_out.hex``, ``res_out.hex`` and ``ring_expect.hex``, then
                           the number of tiles in the files, then the number of plays
                           when there is more than one
``ring.hex``        18     [31:0] data, [39:32] address, [40] write, [47:44] wait kind,
                           [71:48] wait argument
``tile_in.hex``     44     [127:0] tdata, [143:128] tuser, [144] tlast, [151:148] wait kind,
                           [175:152] wait argument
``det_in.hex``      24     [63:0] tdata, [64] tuser, [65] tlast, [71:68] wait kind,
                           [95:72] wait argument
``tile_out.hex``    37     [127:0] tdata, [143:128] tuser, [144] tlast
``res_out.hex``     17     [63:0] tdata, [64] tuser, [65] tlast
``ring_expect.hex`` 9      [31:0] expected ``ring_out_data`` of each read frame in
                           ``ring.hex``, [32] compare (0 for don't care)
=================== ====== ================================================================

The driver of each input stream waits before it offers a line, as the line's
wait kind says, with ARG the line's wait argument. The streams run
independently of each other.

==== ===================================================================================
Kind Wait
==== ===================================================================================
0    none
1    until at least ARG ``tile_out`` beats have been accepted since the start of the run
2    ARG more cycles of the stream's own clock
3    until at least ARG ``tile_in`` beats have been accepted since the start of the run
4    until every expected ``tile_out`` and ``res_out`` beat has arrived, then ARG more
     cycles of the stream's own clock
5    until ``KERNEL_STATUS`` bit 0 reads 0 (the ring driver polls address 0x07 and does
     not check those reads), then send the line
6    until the ring driver has sent at least ARG lines of ``ring.hex``, polls included,
     then 50 more ring cycles
==== ===================================================================================
"""


def case_list(entries):
    lines = []
    for name, tiles, summary in entries:
        lines.append(f"``{name}`` ({tiles} tiles)")
        words, line = summary.split(), "   "
        for word in words:
            if len(line) + len(word) > 78:
                lines.append(line)
                line = "   "
            line += " " + word
        lines.append(line)
        lines.append("")
    return "\n".join(lines).rstrip()


def main(argv):
    if len(argv) != 2:
        print("usage: python3 model/cases.py OUTPUT_FOLDER", file=sys.stderr)
        return 2
    root = argv[1]
    entries = []
    for make in CASES:
        # Replayed, not generated: the README takes their tile counts from their files
        folder = os.path.join(root, make.__name__)
        if not os.path.exists(os.path.join(folder, "counts.hex")):
            print(f"cases: {folder} is missing; the cases of release 1.1 are committed "
                  "with their replayed outputs, not generated", file=sys.stderr)
            return 1
        counts = read_words(folder, "counts.hex")
        entries.append((make.__name__, counts[6] * (counts[7] if len(counts) > 7 else 1),
                        SUMMARIES[make.__name__]))
    for make in ECO1_CASES:
        case = make()
        counts = write_case(case, os.path.join(root, case.name))
        print(f"{case.name:10s} ring {counts[0]:4d}  tile_in {counts[1]:6d}  "
              f"det_in {counts[2]:4d}  tile_out {counts[3]:6d}  res_out {counts[4]:4d}  "
              f"reads {counts[5]:3d}  tiles {counts[6]}  "
              f"about {estimated_cycles(case):,} core cycles")
        entries.append((case.name, case.tile_count, case.summary))
    with open(os.path.join(root, "README.rst"), "w") as handle:
        handle.write(README.format(cases=case_list(entries)))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
