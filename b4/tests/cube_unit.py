#!/usr/bin/env python3
"""Unit bench of the four-bank cube against release 2.0's eight banks."""

import argparse
import random
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import gse_model as gse  # noqa: E402
import cases  # noqa: E402

HARNESS = ROOT / "b4/tests/gse_cube_unit_tb.sv"
TOP = "gse_cube_unit_tb"
REPORT_LIMIT = 12
RUN_TIMEOUT = 300

# Planted faults, each in a copy of one file: (variant, file, pattern, replacement, what it does)
FAULTS = {
    "row-buffer-early": (
        "derivative", "gse_row_buffer.sv",
        r"assign(\s+)tail(\s*)=(\s*)words\[15\];",
        r"assign\1tail\2=\3words[14];",
        "the odd row takes the row buffer's tail one stage early"),
    "even-row-deferred": (
        "derivative", "gse_cube.sv",
        r"assign(\s+)stream_select\[b\](\s*)=(\s*)cube_stream_valid && cube_stream_bank\[2:1\] == 2'\(b\);",
        r"assign\1stream_select[b]\2=\g<3>cube_stream_valid && cube_stream_bank[2:1] == 2'(b)"
        r" && (cube_stream_bank[0] || !cube_stream_write);",
        "an even row is written only with its odd row, so a tile's last even row is never written"),
    "bubble-writes": (
        "derivative", "gse_subtract.sv",
        r"assign(\s+)cube_write\[b\](\s*)=(\s*)stage_valid\[5\]",
        r"assign\1cube_write[b]\2=\3stage_active[5]",
        "the bubble slots of the walk write their banks"),
    "edge-row-subtracted": (
        "derivative", "gse_subtract.sv",
        r"assign(\s+)row_in_window(\s*)=(\s*)!row_index\[4\];",
        r"assign\1row_in_window\2=\g<3>1'b1;",
        "the other row of a pair at the window's edge is subtracted too"),
    "bank-enabled-in-reset": (
        "derivative", "gse_cube_bank.sv",
        r"if \(reset\) begin(\s+)request_enable <= 1'b0;",
        r"if (reset) begin\1request_enable <= 1'b1;",
        "a bank is enabled while the reset is held"),
    "walk-stages-held": (
        "derivative", "gse_subtract.sv",
        r"stage_active\[n\] <= stage_active\[n - 1\];",
        r"stage_active[n] <= 1'b1;",
        "the walk's stages stay active after the walk, and its clock gate stays open"),
    "eight-bank-read-mux": (
        "reference", "gse_cube.sv",
        r"assign(\s+)select(\s*)=(\s*)stream_read\[2\] \? stream_read_bank\[2\]",
        r"assign\1select\2=\3stream_read[1] ? stream_read_bank[1]",
        "the stream read mux of the eight banks switches a cycle early"),
}


# Stimulus

def sample_word(sample):
    i, q = sample
    return (i & 0xFFFF) | (q & 0xFFFF) << 16


def row_text(tile, r):
    return "".join(f"{sample_word(tile[r][d]):08x}" for d in range(gse.BINS))


def noise_tile(rng, size):
    return [[(rng.randint(-size, size - 1), rng.randint(-size, size - 1)) for _ in range(gse.BINS)]
            for _ in range(gse.ROWS)]


def point_tile(rng, points, noise, kernel_words):
    targets = [(r, d, cases.amplitude(rng, size), kr, kd) for r, d, size, kr, kd in points]
    return cases.render(targets, rng, noise, kernel_words)


def ties_tile():
    tile = cases.empty_tile()
    # Equal magnitudes in one search word and across words, in every quadrant
    for (r, d), value in (((3, 1), (9000, 0)), ((3, 2), (0, 9000)), ((6, 0), (-9000, 0)),
                          ((9, 5), (0, -9000)), ((12, 5), (9000, 0)), ((12, 6), (0, 9000)),
                          ((14, 4), (-9000, 0)), ((101, 62), (9000, 0)), ((100, 61), (0, -9000)),
                          ((127, 63), (9000, 0)), ((126, 60), (-9000, 0))):
        tile[r][d] = value
    return tile


def spaced_points(rng, count, sizes, codes):
    points = []
    while len(points) < count:
        r, d = rng.randrange(gse.ROWS), rng.randrange(gse.BINS)
        if all(abs(r - pr) > 2 or min((d - pd) % 64, (pd - d) % 64) > 2 for pr, pd, *_ in points):
            points.append((r, d, rng.randint(*sizes), rng.choice(codes), rng.choice(codes)))
    return points


class Stimulus:
    """The script for the harness, and the events that a correct engine gives for it."""

    def __init__(self, folder, seed):
        self.folder = folder
        self.rng = random.Random(seed)
        self.script = []
        self.expected = []
        self.kernel_words = None
        self.kernel_sets = 0
        self.tiles = 0
        self.cube = None
        self.beats = 0
        self.loops = []

    def kernels(self, words):
        index = self.kernel_sets
        self.kernel_sets += 1
        (self.folder / f"kernel_{index}.hex").write_text("".join(f"{w:016x}\n" for w in words))
        self.kernel_words = words
        self.script.append(f"1 {index}")
        self.expected.append(("kernels", str(index)))

    def load(self, tile, beats=gse.TILE_BEATS, gap=0):
        index = self.tiles
        self.tiles += 1
        data = gse.tile_to_beats(tile)
        (self.folder / f"tile_{index}.hex").write_text("".join(f"{b:032x}\n" for b in data))
        self.script.append(f"2 {index} {beats} {gap} {self.rng.getrandbits(31)}")
        self.expected.append(("load", f"{index} {beats}"))
        self.expected.append(("image", "load", [row_text(tile, r) for r in range(gse.ROWS)]))
        self.cube = [list(row) for row in tile]
        self.beats = beats

    def loop(self, threshold):
        if self.beats != gse.TILE_BEATS:
            raise ValueError("a loop runs on whole tiles only")
        self.script.append(f"3 {threshold}")
        self.expected.append(("loop", str(threshold)))
        final, targets = gse.clean_tile(self.cube, threshold, self.kernel_words)
        for target in targets:
            self.expected.append(("target", f"{target.iteration} {target.range} {target.doppler} "
                                  f"{target.magnitude:04x} {sample_word(target.value):08x} "
                                  f"{target.kr} {target.kd}"))
            gse.subtract(self.cube, target.range, target.doppler, target.value,
                         gse.kernel_taps(self.kernel_words, 0, target.kr),
                         gse.kernel_taps(self.kernel_words, 1, target.kd))
            self.expected.append(("image", f"iteration {target.iteration}",
                                  [row_text(self.cube, r) for r in range(gse.ROWS)]))
        if self.cube != final:
            raise RuntimeError("the replayed subtractions differ from the model's tile")
        self.loops.append(targets)

    def drain(self, stall=0):
        self.script.append(f"4 {stall} {self.rng.getrandbits(31)}")
        beats = gse.tile_to_beats(self.cube)
        self.expected.append(("drain", str(gse.TILE_BEATS), [f"{b:032x}" for b in beats]))

    def reset(self, cycles):
        """A core reset between loop and drain. The banks keep their words through it."""
        self.script.append(f"5 {cycles}")
        self.expected.append(("reset", str(cycles)))

    def write(self):
        self.script.append("0")
        (self.folder / "script.txt").write_text("\n".join(self.script) + "\n")


def make_stimulus(folder, seed):
    stimulus = Stimulus(folder, seed)
    rng = stimulus.rng
    codes = list(range(8))
    stimulus.kernels(cases.KERNELS)

    # Full-scale noise, 64 iterations, with gaps in the load and the drain
    stimulus.load(noise_tile(rng, 32768), gap=25)
    stimulus.loop(0)
    stimulus.drain(30)

    # Peaks at the low ranges, then at the high ranges, near the Doppler wrap,
    # aligned and not. Sizes fall along each list, so the loop takes them in order.
    low = [[(0, 0, 30000, 4, 4), (1, 6, 29000, 4, 4), (2, 62, 28000, 4, 4), (3, 13, 27000, 4, 4),
            (4, 57, 26000, 4, 4), (5, 19, 25000, 4, 4), (6, 33, 24000, 4, 4), (7, 40, 23000, 4, 4),
            (8, 46, 22000, 4, 4), (9, 26, 21000, 4, 4)],
           [(0, 63, 30000, 4, 4), (1, 3, 29000, 4, 4), (2, 60, 28000, 4, 4), (3, 7, 27000, 4, 4),
            (6, 63, 26000, 3, 5), (7, 2, 25000, 4, 4), (8, 56, 24000, 4, 4), (9, 61, 23000, 4, 4),
            (1, 30, 22000, 2, 6), (3, 44, 21000, 6, 1)]]
    high = [[(127, 0, 30000, 4, 4), (126, 4, 29000, 4, 4), (125, 61, 28000, 4, 4), (124, 8, 27000, 4, 4),
             (121, 56, 26000, 4, 4), (122, 60, 25000, 4, 4), (120, 63, 24000, 4, 4), (119, 2, 23000, 4, 4),
             (127, 32, 22000, 5, 3), (126, 41, 21000, 4, 4), (123, 21, 20000, 4, 4)],
            [(127, 63, 30000, 4, 4), (126, 1, 29000, 4, 4), (125, 5, 28000, 4, 4), (127, 58, 27000, 4, 4),
             (120, 0, 26000, 4, 4), (121, 3, 25000, 4, 4), (118, 62, 24000, 4, 4), (126, 26, 23000, 1, 7),
             (122, 48, 22000, 4, 4)]]
    for points, gap in zip(low + high, (0, 10, 40, 0)):
        stimulus.load(point_tile(rng, points, 20, cases.KERNELS), gap=gap)
        stimulus.loop(1500)
        stimulus.drain(gap)

    # Peaks far apart over the whole tile, every offset code, and a reset
    # before the drain
    stimulus.load(point_tile(rng, spaced_points(rng, 24, (4000, 30000), codes), 40, cases.KERNELS))
    stimulus.loop(2000)
    stimulus.reset(8)
    stimulus.drain()

    # Ties in read order
    stimulus.load(ties_tile())
    stimulus.loop(4000)
    stimulus.drain()

    # Short tiles over a full one: the first ends in an even row (rows 0 to 62,
    # row 62 half loaded), the next in an odd row, then a single row and a beat
    stimulus.load(noise_tile(rng, 32768))
    stimulus.drain()
    for beats in (1000, 1010, 17, 1):
        stimulus.load(noise_tile(rng, 32768), beats=beats, gap=20)
        stimulus.drain()

    # More than 64 peaks above the threshold, so the loop ends on its count
    stimulus.load(point_tile(rng, spaced_points(rng, 72, (3000, 30000), codes), 30, cases.KERNELS), gap=5)
    stimulus.loop(800)
    stimulus.drain(50)

    # Random kernels, which saturate, on small noise
    stimulus.kernels([rng.getrandbits(64) for _ in range(gse.KERNEL_WORDS)])
    stimulus.load(noise_tile(rng, 2048))
    stimulus.loop(0)
    stimulus.drain()
    stimulus.write()
    return stimulus


def coverage(stimulus):
    """Window positions that the targets of the stimulus must reach."""
    targets = [t for loop in stimulus.loops for t in loop]
    ranges = {t.range for t in targets}
    needs = {f"range {r}": r in ranges for r in (0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 119, 120, 121, 122, 126, 127)}
    needs["Doppler 0"] = any(t.doppler == 0 for t in targets)
    needs["Doppler 63"] = any(t.doppler == 63 for t in targets)
    for parity in ("even", "odd"):
        for kind in ("aligned", "unaligned"):
            for wrap, span in (("low wrap", range(0, 8)), ("high wrap", range(57, 64)), ("no wrap", range(8, 57))):
                needs[f"{parity} range, {kind}, {wrap}"] = any(
                    (t.range % 2 == 0) == (parity == "even") and (t.doppler % 4 == 0) == (kind == "aligned")
                    and t.doppler in span for t in targets)
    needs["a loop of 64 targets"] = any(len(loop) == gse.MAX_TARGETS for loop in stimulus.loops)
    needs["a loop ended by the threshold"] = any(0 < len(loop) < gse.MAX_TARGETS for loop in stimulus.loops)
    return needs


# Runs

def file_list(folder, variant, sources):
    lines = []
    if variant != "reference":
        lines.append("+define+CUBE_WIDE")
    lines += [str(path) for path in sources] + [str(HARNESS)]
    path = folder / "files.f"
    path.write_text("\n".join(lines) + "\n")
    return path


def reference_sources():
    return sorted((ROOT / "rtl").glob("*.sv")) + sorted((ROOT / "sim").glob("*.sv"))


def derivative_sources(rtl, sim):
    own = sorted(rtl.glob("*.sv"))
    if not own:
        raise FileNotFoundError(f"no derivative sources in {rtl}")
    if not (sim / "fakeram7_256x256.sv").exists():
        raise FileNotFoundError(f"no model fakeram7_256x256.sv in {sim}")
    replaced = {path.name for path in own}
    kept = [path for path in sorted((ROOT / "rtl").glob("*.sv")) if path.name not in replaced]
    return own + kept + sorted(sim.glob("*.sv"))


def plant(fault, sources, folder):
    variant, name, pattern, replacement, _ = FAULTS[fault]
    copies = folder / "faulted"
    copies.mkdir(parents=True)
    planted = []
    for path in sources:
        if path.name == name and path not in planted:
            copy = copies / name
            text, count = re.subn(pattern, replacement, path.read_text(), count=1, flags=re.M)
            if not pattern or count != 1:
                raise ValueError(f"fault {fault}: the pattern was not found in {path}")
            copy.write_text(text)
            planted.append(path)
    if len(planted) != 1:
        raise ValueError(f"fault {fault}: {name} is not in the {variant} file list")
    return [copies / name if path == planted[0] else path for path in sources]


def start_run(command, folder, variant, sources, stimulus):
    folder.mkdir(parents=True, exist_ok=True)
    files = file_list(folder, variant, sources)
    plusargs = f"+stimulus={stimulus} +out={folder}"
    words = shlex.split(command.replace("FILES", str(files)).replace("PLUSARGS", plusargs))
    log = open(folder / "run.log", "w")
    return subprocess.Popen(words, stdout=log, stderr=subprocess.STDOUT, text=True), log


def finish_run(process, log, folder):
    try:
        code = process.wait(timeout=RUN_TIMEOUT)
    except subprocess.TimeoutExpired:
        process.kill()
        code = "timeout"
    log.close()
    text = (folder / "run.log").read_text(errors="replace")
    dump = folder / "dump.txt"
    started = dump.exists() and dump.stat().st_size > 0
    done = code == 0 and "UNIT DONE" in text and started and "end errors 0" in dump.read_text()[-64:]
    return {"code": code, "started": started, "done": done, "log": folder / "run.log"}


# Dumps

def read_dump(path):
    events = []
    lines = path.read_text().splitlines()
    index = 0
    while index < len(lines):
        kind, _, rest = lines[index].partition(" ")
        index += 1
        if kind in ("image", "drain"):
            count = gse.ROWS if kind == "image" else int(rest)
            block = lines[index:index + count]
            if len(block) != count:
                raise ValueError(f"{path}: the {kind} at line {index} is cut short")
            events.append((kind, rest, block))
            index += count
        elif kind in ("kernels", "load", "loop", "target", "error", "reset"):
            events.append((kind, rest))
        elif kind == "end":
            pass
        else:
            raise ValueError(f"{path}: line {index} is not understood: {lines[index - 1][:60]}")
    return events


def segments(events):
    """Events split at each load, so that a difference in one tile leaves the next ones compared."""
    parts = [[]]
    for event in events:
        if event[0] == "load":
            parts.append([])
        parts[-1].append(event)
    return parts


def compare_segment(expected, actual, first_name, second_name):
    differences = []
    beats = gse.TILE_BEATS
    context = "start"

    def note(message):
        differences.append(f"{context}: {message}")

    for position in range(max(len(expected), len(actual))):
        if position >= len(expected) or position >= len(actual):
            extra = (actual if position >= len(expected) else expected)[position]
            note(f"{first_name if position < len(expected) else second_name} only: {extra[0]} {extra[1]}")
            break
        one, two = expected[position], actual[position]
        if one[0] != two[0] or one[1] != two[1]:
            note(f"{first_name} has {one[0]} {one[1]}, {second_name} has {two[0]} {two[1]}")
            if one[0] != two[0]:
                break
            continue
        kind = one[0]
        if kind == "load":
            tile, count = one[1].split()
            beats = int(count)
            context = f"tile {tile} ({beats} beats)"
        elif kind == "image":
            for r in range(gse.ROWS):
                for d in range(gse.BINS):
                    if 16 * r + d // 4 >= beats:
                        continue
                    a, b = one[2][r][8 * d:8 * d + 8], two[2][r][8 * d:8 * d + 8]
                    if a != b:
                        note(f"image {one[1]}: sample (r {r}, d {d}) {first_name} {a}, {second_name} {b}")
        elif kind == "drain":
            for beat in range(beats):
                if one[2][beat] != two[2][beat]:
                    note(f"drain beat {beat}: {first_name} {one[2][beat]}, {second_name} {two[2][beat]}")
    return differences


def compare(expected, actual, first_name, second_name):
    """Differences between two event lists, with samples and beats past a short load left out."""
    first, second = segments(expected), segments(actual)
    differences = []
    if len(first) != len(second):
        differences.append(f"{first_name} has {len(first) - 1} loads, {second_name} {len(second) - 1}")
    for one, two in zip(first, second):
        differences += compare_segment(one, two, first_name, second_name)
    return differences


def report(title, differences):
    if not differences:
        print(f"{title}: equal")
        return True
    print(f"{title}: {len(differences)} differences")
    for line in differences[:REPORT_LIMIT]:
        print(f"  {line}")
    return False


def timing_summary(folder):
    loops = []
    path = folder / "timing.txt"
    if path.exists():
        for line in path.read_text().splitlines():
            match = re.fullmatch(r"loop cycles (\d+) targets (\d+)", line)
            if match:
                loops.append((int(match.group(1)), int(match.group(2))))
    return ", ".join(f"{c}/{t}" for c, t in loops)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--command", required=True,
                        help="simulator command, with FILES for the file list and PLUSARGS for the plusargs")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--derivative", default="b4/rtl", help="folder of the derivative's own sources")
    parser.add_argument("--derivative-sim", default="sim", help="folder of the simulation models, with the 256x256 one")
    parser.add_argument("--against", choices=("derivative", "reference"), default="derivative",
                        help="what runs against release 2.0; reference compares 2.0 with itself")
    parser.add_argument("--fault", choices=sorted(FAULTS), help="plant this fault; the bench must then fail")
    arguments = parser.parse_args()

    out = Path(arguments.out).resolve()
    shutil.rmtree(out, ignore_errors=True)
    stimulus_folder = out / "stimulus"
    stimulus_folder.mkdir(parents=True)

    # Stimulus and what it must reach
    stimulus = make_stimulus(stimulus_folder, arguments.seed)
    needs = coverage(stimulus)
    missing = [name for name, met in needs.items() if not met]
    print(f"stimulus: {len(stimulus.script) - 1} steps, {len(stimulus.loops)} loops, "
          f"{sum(len(loop) for loop in stimulus.loops)} targets, {len(needs) - len(missing)} of {len(needs)} positions reached")
    if missing:
        print("cube unit bench: FAIL, the stimulus misses " + "; ".join(missing))
        return 1

    # Sources of the two runs
    try:
        sources = {"reference": reference_sources()}
        if arguments.against == "reference":
            sources["second"] = list(sources["reference"])
        else:
            sources["second"] = derivative_sources((ROOT / arguments.derivative).resolve(),
                                                   (ROOT / arguments.derivative_sim).resolve())
        if arguments.fault:
            variant = FAULTS[arguments.fault][0]
            if variant != arguments.against:
                raise ValueError(f"fault {arguments.fault} is planted in the {variant} sources")
            sources["second"] = plant(arguments.fault, sources["second"], out / "second")
    except (OSError, ValueError, re.error) as error:
        print(f"cube unit bench: FAIL, cannot run: {error}")
        return 1

    second_variant = "reference" if arguments.against == "reference" else "derivative"
    runs = {}
    try:
        for name, variant in (("reference", "reference"), ("second", second_variant)):
            runs[name] = start_run(arguments.command, out / name, variant, sources[name], stimulus_folder)
    except OSError as error:
        print(f"cube unit bench: FAIL, the simulator did not start: {error}")
        for process, log in runs.values():
            process.kill()
            log.close()
        return 1
    results = {name: finish_run(*runs[name], out / name) for name in runs}

    second_name = "2.0 copy" if arguments.against == "reference" else "derivative"
    for name, label in (("reference", "2.0"), ("second", second_name)):
        result = results[name]
        state = "completed" if result["done"] else f"FAILED (exit {result['code']}, see {result['log']})"
        print(f"run {label}: {state}; loop cycles/targets {timing_summary(out / name)}")

    passed = results["reference"]["done"]
    expected = stimulus.expected
    dumps = {}
    for name in runs:
        try:
            if results[name]["started"]:
                dumps[name] = read_dump(out / name / "dump.txt")
        except ValueError as error:
            print(f"dump of {name}: {error}")
            results[name]["done"] = False
    if "reference" in dumps:
        passed &= report("2.0 against the model", compare(expected, dumps["reference"], "model", "2.0"))
    else:
        passed = False
    second_equal = False
    if "second" in dumps:
        second_equal = report(f"{second_name} against 2.0", compare(dumps.get("reference", expected),
                                                                    dumps["second"], "2.0", second_name))
    second_passed = results["second"]["done"] and second_equal

    if arguments.fault:
        # The faulted copy must run and then fail: by a difference, a harness
        # error or a design assertion. A copy that does not start proves nothing.
        caught = passed and results["second"]["started"] and not second_passed
        print(f"cube unit bench with fault {arguments.fault} ({FAULTS[arguments.fault][4]}): "
              f"{'FAIL as it must' if caught else 'NOT CAUGHT or not run'}")
        return 0 if caught else 1
    passed &= second_passed
    print(f"cube unit bench, 2.0 against {second_name}: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
