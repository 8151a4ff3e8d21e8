#!/usr/bin/env python3
"""Replays the 2.0 cases through the patched model and allows only the differences that ECO 2 explains."""

import argparse
import importlib
import sys
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
OLD_ID, NEW_ID = 0x47534502, 0x47534503
ID_ADDRESS = 0x00
COMPARE = 1 << 32
TILE_BEATS = 2048
LATE, DEADLINE, MARGIN = 1024, 1280, 128
MISSING_BIT, UNTERMINATED_BIT, LATE_BIT = 2, 4, 5
MOVED_CASE = "matching"
INPUTS = ("ring.hex", "tile_in.hex", "det_in.hex")
OUTPUTS = ("tile_out.hex", "res_out.hex", "ring_expect.hex", "counts.hex")
SHOWN = 20  # disallowed words printed in full for each class


def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def words_of(text):
    return [int(line, 16) for line in text.split()]


def tile_numbers(tile_in):
    """Tile number of each tile packet of a tile_in file, from its first beat."""
    numbers, first = [], True
    for word in tile_in:
        if first:
            numbers.append(field(word, 128, 16))
        first = bool(field(word, 144, 1))
    return numbers


def detection_packets(det_in):
    """Packets of a det_in file: (header line, tile number, beat lines, ended by tlast)."""
    packets, current = [], None
    for line, word in enumerate(det_in):
        header, last = field(word, 64, 1), field(word, 65, 1)
        if header:
            if current:
                packets.append((*current, False))
            current = (line, field(word, 0, 16), [line])
        elif current:
            current[2].append(line)
        if last and current:
            packets.append((*current, True))
            current = None
    return packets


def drain_wait(word, numbers, number):
    """Offset in the drain of tile `number` that a det_in beat waits for, or None."""
    kind, argument = field(word, 68, 4), field(word, 72, 24)
    if kind != 1 or argument <= 0:
        return None
    tile = (argument - 1) // TILE_BEATS
    if tile >= len(numbers) or numbers[tile] != number:
        return None
    return tile, argument - TILE_BEATS * tile


def headers_of(res_out):
    """Line and fields of each results header: (line, number, detections, errors)."""
    return [(line, field(word, 0, 16), field(word, 23, 9), field(word, 32, 8))
            for line, word in enumerate(res_out) if field(word, 64, 1)]


class Replay:
    def __init__(self, cases, name, base, patched, out):
        self.cases, self.name = cases, name
        self.base, self.patched, self.out = Path(base), Path(patched), Path(out)
        self.allowed = Counter()
        self.faults = Counter()
        self.lines = []

    def where(self, file, line):
        return f"{self.name}/{file}" + (f":{line + 1}" if line is not None else "")

    def allow(self, kind, file, line, text):
        self.allowed[kind] += 1
        self.lines.append(f"  {self.where(file, line)}: {kind} (allowed): {text}")

    def refuse(self, kind, file, line, text):
        self.faults[kind] += 1
        if self.faults[kind] <= SHOWN:
            self.lines.append(f"  {self.where(file, line)}: {kind} (NOT ALLOWED): {text}")
        elif self.faults[kind] == SHOWN + 1:
            self.lines.append(f"  {self.name}/{file}: further {kind} words not shown")

    def run(self):
        names = INPUTS + OUTPUTS
        old = {name: words_of((self.base / name).read_text()) for name in names}
        new = {name: words_of((self.patched / name).read_text()) for name in names}
        numbers = tile_numbers(new["tile_in.hex"])

        # Inputs of the patched copy against 2.0
        for name in ("ring.hex", "tile_in.hex"):
            self.compare_plain(name, old[name], new[name], name.split(".")[0])
        self.compare_detections(old["det_in.hex"], new["det_in.hex"], numbers)

        # Replay through the patched model
        try:
            files, _ = self.cases.replay(self.patched)
        except Exception as error:  # a model that refuses the inputs fails the replay
            self.refuse("model", "det_in.hex", None, f"the model refuses the inputs: "
                        f"{type(error).__name__}: {error}")
            self.check_window(new["det_in.hex"], numbers, None)
            return self
        self.out.mkdir(parents=True, exist_ok=True)
        for name in names:
            (self.out / name).write_text(files[name])
        replayed = {name: words_of(files[name]) for name in names}
        for name in INPUTS:
            if replayed[name] != new[name]:
                self.refuse("inputs", name, None, "the inputs do not read back as committed")

        # Outputs against 2.0, and the patched copy against the replay
        for name in ("tile_out.hex", "counts.hex"):
            self.compare_plain(name, old[name], replayed[name], name.split(".")[0])
        self.compare_results(old["res_out.hex"], replayed["res_out.hex"])
        self.compare_reads(new["ring.hex"], old["ring_expect.hex"], replayed["ring_expect.hex"])
        for name in OUTPUTS:
            self.compare_plain(name, replayed[name], new[name], "patched copy")

        # The specification's rules, apart from the model
        self.check_ids(new["ring.hex"], replayed["ring_expect.hex"])
        self.check_late_bit(replayed["res_out.hex"])
        self.check_window(new["det_in.hex"], numbers, headers_of(replayed["res_out.hex"]))
        return self

    def compare_plain(self, name, old, new, kind):
        if len(old) != len(new):
            self.refuse("length", name, min(len(old), len(new)),
                        f"{len(old)} lines against {len(new)}")
        for line, (a, b) in enumerate(zip(old, new)):
            if a != b:
                self.refuse(kind, name, line, f"{a:x} -> {b:x}")

    def compare_detections(self, old, new, numbers):
        name = "det_in.hex"
        if len(old) != len(new):
            self.refuse("length", name, min(len(old), len(new)),
                        f"{len(old)} lines in 2.0, {len(new)} in the patched copy")
        moved = 0
        for line, (a, b) in enumerate(zip(old, new)):
            if a == b:
                continue
            if self.name != MOVED_CASE:
                self.refuse("det_in", name, line, f"{a:x} -> {b:x}, in a case whose inputs stay")
                continue
            number = field(a, 0, 16)
            before, after = drain_wait(a, numbers, number), drain_wait(b, numbers, number)
            why = None
            if not field(a, 64, 1):
                why = "not a header"
            elif field(a, 0, 68) != field(b, 0, 68):
                why = "bits other than the wait argument change"
            elif before is None or after is None or before[0] != after[0]:
                why = "it does not wait for the drain of its own tile before and after"
            elif before[1] >= DEADLINE + MARGIN:
                why = f"it waited for drain beat {before[1]}, already clear of the deadline"
            elif not DEADLINE + MARGIN <= after[1] <= TILE_BEATS:
                why = f"drain beat {after[1]} is not between {DEADLINE + MARGIN} and {TILE_BEATS}"
            elif moved:
                why = "a second header moved"
            if why:
                kind = "moved packet" if field(a, 64, 1) and before else "det_in"
                self.refuse(kind, name, line, f"{a:x} -> {b:x}: {why}")
            else:
                moved += 1
                self.allow("moved packet", name, line, f"header of tile {number} (tile packet "
                           f"{after[0] + 1}) waits for beat {after[1]} of its drain, not {before[1]}")

    def compare_results(self, old, new):
        name = "res_out.hex"
        if len(old) != len(new):
            self.refuse("length", name, min(len(old), len(new)), f"{len(old)} lines against {len(new)}")
        for line, (a, b) in enumerate(zip(old, new)):
            if a != b:
                kind = "header" if field(a, 64, 1) or field(b, 64, 1) else "record"
                self.refuse(kind, name, line, f"{a:x} -> {b:x}")

    def compare_reads(self, ring, old, new):
        name = "ring_expect.hex"
        addresses = [field(word, 32, 8) for word in ring if not field(word, 40, 1)]
        if not len(old) == len(new) == len(addresses):
            self.refuse("length", name, min(len(old), len(new)),
                        f"{len(old)} lines in 2.0, {len(new)} replayed, {len(addresses)} reads")
        for line, (a, b, address) in enumerate(zip(old, new, addresses)):
            if a == b:
                continue
            if address == ID_ADDRESS and (a, b) == (COMPARE | OLD_ID, COMPARE | NEW_ID):
                self.allow("ID", name, line, f"read of ID, {OLD_ID:08x} -> {NEW_ID:08x}")
            else:
                kind = "ID" if address == ID_ADDRESS else "read"
                self.refuse(kind, name, line, f"read of register {address:02x}, {a:x} -> {b:x}")

    def check_ids(self, ring, reads):
        addresses = [field(word, 32, 8) for word in ring if not field(word, 40, 1)]
        for line, (address, word) in enumerate(zip(addresses, reads)):
            if address == ID_ADDRESS and word != COMPARE | NEW_ID:
                self.refuse("ID", "ring_expect.hex", line,
                            f"ID read expected as {word:x}, not {COMPARE | NEW_ID:x}")

    def check_late_bit(self, res_out):
        for line, number, detections, errors in headers_of(res_out):
            if not errors >> LATE_BIT & 1:
                continue
            if errors >> MISSING_BIT & 1 or errors >> UNTERMINATED_BIT & 1 or not detections:
                self.refuse("late bit", "res_out.hex", line,
                            f"tile {number} is late with errors {errors:08b} and {detections} detections")

    def check_window(self, det_in, numbers, headers):
        """Packets whose tlast waits into their own tile's drain must be clear of both boundaries.

        A beat that waits for drain beat n is accepted n cycles or more after
        the drain start, and each later beat of its packet one cycle or more
        after the one before it.
        """
        for header, number, lines, ended in detection_packets(det_in):
            bounds = []
            for position, line in enumerate(lines):
                wait = drain_wait(det_in[line], numbers, number)
                if wait:
                    bounds.append((wait[1] + len(lines) - 1 - position, wait[0]))
            if not bounds or not ended:
                continue
            count, tile = max(bounds)
            if LATE - MARGIN <= count < DEADLINE + MARGIN:
                self.refuse("window", "det_in.hex", header,
                            f"the tlast of tile {number} comes {count} cycles or more after its "
                            f"drain start, within {MARGIN} of {LATE} or {DEADLINE} or between")
            elif count >= DEADLINE + MARGIN and headers is not None:
                if tile >= len(headers):
                    self.refuse("deadline", "res_out.hex", None, f"no results header for tile {number}")
                    continue
                line, reported, detections, errors = headers[tile]
                if (errors >> MISSING_BIT & 1, detections, errors >> LATE_BIT & 1) != (1, 0, 0):
                    self.refuse("deadline", "res_out.hex", line,
                                f"tile {reported}, whose tlast comes {count} cycles or more after "
                                f"the drain start, is reported with errors {errors:08b} and "
                                f"{detections} detections, not as missing")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--base", default=str(ROOT / "tests" / "cases"), help="committed 2.0 cases")
    parser.add_argument("--cases", default=str(ROOT / "build" / "eco2" / "src" / "tests" / "cases"),
                        help="cases of the patched copy")
    parser.add_argument("--model", default=str(ROOT / "build" / "eco2" / "src" / "model"),
                        help="patched model")
    parser.add_argument("--out", default=str(ROOT / "build" / "eco2" / "replay"),
                        help="folder for the replayed cases")
    parser.add_argument("names", nargs="*", help="cases to replay (default: every case of release 2.0)")
    args = parser.parse_args()

    sys.path.insert(0, str(Path(args.model).resolve()))
    try:
        cases = importlib.import_module("cases")
    except ImportError as error:
        print(f"replay: FAIL, no patched model in {args.model} ({error}); run 'make eco2-sources' first")
        return 1
    known = [make.__name__ for make in cases.CASES + cases.ECO1_CASES]
    base_root, patched_root, out_root = Path(args.base), Path(args.cases), Path(args.out)
    folders = sorted(path.parent.name for path in base_root.glob("*/counts.hex"))
    if sorted(known) != folders and not args.names:
        print(f"replay: FAIL, the cases of {base_root} ({', '.join(folders) or 'none'}) are not "
              f"those of the patched model ({', '.join(known)})")
        return 1
    names = args.names or known
    for name in names:
        for root in (base_root, patched_root):
            if not (root / name / "counts.hex").exists():
                print(f"replay: FAIL, {root / name} holds no case")
                return 1
        if (base_root / name).resolve() == (patched_root / name).resolve():
            print(f"replay: FAIL, {base_root / name} is both the 2.0 case and the patched one")
            return 1
        if (out_root / name).resolve() in ((base_root / name).resolve(), (patched_root / name).resolve()):
            print(f"replay: FAIL, {out_root / name} is a committed case")
            return 1

    print(f"replay: {len(names)} cases of {base_root} against {patched_root}, through the model of "
          f"{args.model}, into {out_root}")
    allowed, faults = defaultdict(Counter), defaultdict(Counter)
    for name in names:
        replay = Replay(cases, name, base_root / name, patched_root / name, out_root / name).run()
        for line in replay.lines:
            print(line)
        allowed[name], faults[name] = replay.allowed, replay.faults

    print("replay: words that differ from release 2.0, by case and class")
    for name in names:
        parts = [f"{count} {kind}" for kind, count in sorted(allowed[name].items())]
        parts += [f"{count} {kind} NOT ALLOWED" for kind, count in sorted(faults[name].items())]
        print(f"  {name:10s} {', '.join(parts) or 'none'}")
    total = Counter()
    for counter in allowed.values():
        total.update(counter)
    bad = sum(sum(counter.values()) for counter in faults.values())
    summary = ", ".join(f"{count} {kind}" for kind, count in sorted(total.items())) or "none"
    if bad:
        print(f"replay: FAIL, {bad} findings not allowed (allowed: {summary})")
        return 1
    print(f"replay: pass, {sum(total.values())} words differ, all allowed ({summary})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
