#!/usr/bin/env python3
"""Replays the 1.1 cases through the patched model and allows only the differences that ECO 1 explains."""

import argparse
import importlib
import os
import sys
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BINS, ROWS = 64, 128
STRONGEST = 16
OLD_ID, NEW_ID = 0x47534501, 0x47534502
NEW_OFFSETS = (21, 43)
ID_ADDRESS, TDM_ADDRESS, FLAGGED_ADDRESS = 0x00, 0x03, 0x0A
TDM_BIT = 50
COMPARE = 1 << 32
SHOWN = 20  # disallowed words printed in full for each file


def magnitude(i, q):
    a, b = abs(i), abs(q)
    return (30 * max(a, b) + 15 * min(a, b)) >> 5


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def near(spot, image):
    (rd, dd), (ri, di) = spot, image
    return abs(rd - ri) <= 1 and min((dd - di) % BINS, (di - dd) % BINS) <= 1


class Packet:
    """One results packet of a res_out file: its lines, target records and detection records."""

    def __init__(self, tile, header_line):
        self.tile = tile
        self.header_line = header_line
        self.targets = []      # (iteration, range, Doppler, magnitude)
        self.detections = {}   # line -> (range, Doppler)

    def strongest(self):
        ranked = sorted(self.targets, key=lambda target: (-target[3], target[0]))
        return ranked[:STRONGEST]

    def new_image_near(self, spot):
        """The (target, image) at +21 or +43 of the 16 strongest that the spot lies near, or None."""
        for _, r, d, _ in self.strongest():
            for offset in NEW_OFFSETS:
                image = (r, (d + offset) % BINS)
                if near(spot, image):
                    return (r, d), image
        return None


def packets_of(words):
    """Packets of a res_out file's words, and for each line the packet that holds it."""
    packets, owner = [], {}
    for line, word in enumerate(words):
        data, header = word & ((1 << 64) - 1), (word >> 64) & 1
        if header:
            packets.append(Packet(len(packets), line))
        if not packets:
            continue
        packet = packets[-1]
        owner[line] = packet
        kind = data >> 62
        if not header and kind == 1:
            packet.targets.append(((data >> 56) & 0x3F, (data >> 32) & 0x7F, (data >> 40) & 0x3F,
                                   magnitude(signed16(data), signed16(data >> 16))))
        elif not header and kind == 2:
            packet.detections[line] = (data & 0x7F, (data >> 8) & 0x3F)
    return packets, owner


class Replay:
    def __init__(self, cases, name, source, out):
        self.cases, self.name, self.source, self.out = cases, name, Path(source), Path(out)
        self.allowed = Counter()
        self.faults = Counter()
        self.lines = []

    def say(self, text):
        self.lines.append(text)

    def allow(self, kind, file, line, text):
        self.allowed[kind] += 1
        self.say(f"  {self.name}/{file}:{line + 1}: {kind} (allowed): {text}")

    def refuse(self, kind, file, line, text):
        self.faults[kind] += 1
        if self.faults[kind] <= SHOWN:
            self.say(f"  {self.name}/{file}:{line + 1}: {kind} (NOT ALLOWED): {text}")
        elif self.faults[kind] == SHOWN + 1:
            self.say(f"  {self.name}/{file}: further {kind} words not shown")

    def run(self):
        cases = self.cases
        files, expected = cases.replay(self.source)
        ring, _, _, plays = cases.read_case(self.source)
        committed = {name: (self.source / name).read_text() for name in cases.INPUT_FILES + cases.OUTPUT_FILES}

        # The inputs must read back as committed, or the replay would not be of this case
        for name in cases.INPUT_FILES:
            if files[name] != committed[name]:
                self.refuse("inputs", name, 0, "the inputs do not read back as committed")

        self.out.mkdir(parents=True, exist_ok=True)
        for name in cases.INPUT_FILES + cases.OUTPUT_FILES:
            (self.out / name).write_text(files[name])

        words = {name: [int(text, 16) for text in files[name].split()] for name in cases.OUTPUT_FILES}
        old = {name: [int(text, 16) for text in committed[name].split()] for name in cases.OUTPUT_FILES}
        programs_three = any(frame.write and frame.address == TDM_ADDRESS and frame.data & 7 == 3
                             for frame in ring)
        reports = expected.tiles[:len(expected.tiles) // plays]

        for name in ("tile_out.hex", "counts.hex"):
            self.compare_plain(name, old[name], words[name])
        newly_flagged = self.compare_results(old["res_out.hex"], words["res_out.hex"], reports,
                                             programs_three)
        self.compare_reads(ring, old["ring_expect.hex"], words["ring_expect.hex"], programs_three,
                           newly_flagged * plays)
        return self

    def compare_plain(self, name, old, new):
        kind = name.split(".")[0]
        if len(old) != len(new):
            self.refuse("length", name, min(len(old), len(new)), f"{len(old)} lines committed, {len(new)} replayed")
        for line, (a, b) in enumerate(zip(old, new)):
            if a != b:
                self.refuse(kind, name, line, f"committed {a:x}, replayed {b:x}")

    def compare_results(self, old, new, reports, programs_three):
        """Detection flags, headers and target records. Returns the records whose flags went from none to some."""
        name = "res_out.hex"
        if len(old) != len(new):
            self.refuse("length", name, min(len(old), len(new)), f"{len(old)} lines committed, {len(new)} replayed")
        packets, owner = packets_of(old)
        newly_flagged = 0
        for line, (a, b) in enumerate(zip(old, new)):
            packet = owner.get(line)
            ntx = reports[packet.tile].config[3] if packet and packet.tile < len(reports) else None
            spot = packet.detections.get(line) if packet else None
            if spot is not None and programs_three and ntx == 3:
                # In a tile with NTX = 3 the TDM flag follows the new images, and nothing else
                found = packet.new_image_near(spot)
                if bool(b >> TDM_BIT & 1) != bool(found):
                    self.refuse("tdm flag", name, line, f"detection {spot} of tile {packet.tile}: TDM flag "
                                f"{b >> TDM_BIT & 1}, but it lies {'near' if found else 'near no'} image at +21 "
                                "or +43 of the 16 strongest")
            if a == b:
                continue
            if spot is None:
                kind = "header" if packet and line == packet.header_line else "record"
                self.refuse(kind, name, line, f"committed {a:x}, replayed {b:x}")
                continue
            found = packet.new_image_near(spot)
            before, after = (a >> 48) & 7, (b >> 48) & 7
            if programs_three and ntx == 3 and found and a ^ b == 1 << TDM_BIT and b >> TDM_BIT & 1:
                target, image = found
                newly_flagged += before == 0
                self.allow("flag", name, line, f"detection {spot} of tile {packet.tile}, flags {before:03b} -> "
                           f"{after:03b}, near image {image} of target {target}")
            else:
                why = ("the case programs no NTX = 3" if not programs_three else
                       f"its tile has NTX {ntx}" if ntx != 3 else
                       "it lies near no image at +21 or +43" if not found else
                       "bits other than the TDM flag change")
                self.refuse("flag", name, line, f"detection {spot} of tile {packet.tile}, flags {before:03b} -> "
                            f"{after:03b}, record {a:x} -> {b:x}: {why}")
        return newly_flagged

    def compare_reads(self, ring, old, new, programs_three, newly_flagged):
        name = "ring_expect.hex"
        addresses = [frame.address for frame in ring if not frame.write]
        if not len(old) == len(new) == len(addresses):
            self.refuse("length", name, min(len(old), len(new)),
                        f"{len(old)} lines committed, {len(new)} replayed, {len(addresses)} reads")
        for line, (a, b, address) in enumerate(zip(old, new, addresses)):
            if address == ID_ADDRESS and b & COMPARE and b != COMPARE | NEW_ID:
                self.refuse("ID", name, line, f"ID read replayed as {b:x}, not {COMPARE | NEW_ID:x}")
                continue
            if a == b:
                continue
            if address == ID_ADDRESS and (a, b) == (COMPARE | OLD_ID, COMPARE | NEW_ID):
                self.allow("ID", name, line, f"read of ID, {OLD_ID:08x} -> {NEW_ID:08x}")
            elif address == FLAGGED_ADDRESS and programs_three and a & COMPARE and b & COMPARE \
                    and (b - a) == newly_flagged:
                self.allow("FLAGGED", name, line, f"read of FLAGGED, {a & 0xFFFFFFFF} -> {b & 0xFFFFFFFF}, "
                           f"{newly_flagged} detections newly flagged")
            else:
                kind = {ID_ADDRESS: "ID", FLAGGED_ADDRESS: "FLAGGED"}.get(address, "read")
                self.refuse(kind, name, line, f"read of register {address:02x}, committed {a:x}, replayed {b:x}"
                            + (f" ({newly_flagged} detections newly flagged)" if kind == "FLAGGED" else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--cases", default=str(ROOT / "tests" / "cases"), help="committed 1.1 cases")
    parser.add_argument("--model", default=str(ROOT / "build" / "eco1" / "src" / "model"), help="patched model")
    parser.add_argument("--out", default=str(ROOT / "build" / "eco1" / "src" / "tests" / "cases"),
                        help="folder for the replayed cases")
    parser.add_argument("names", nargs="*", help="cases to replay (default: every case of release 1.1)")
    args = parser.parse_args()

    sys.path.insert(0, str(Path(args.model).resolve()))
    try:
        cases = importlib.import_module("cases")
    except ImportError as error:
        print(f"replay: FAIL, no patched model in {args.model} ({error}); run 'make eco1-sources' first")
        return 1
    names = args.names or [make.__name__ for make in cases.CASES]
    source_root, out_root = Path(args.cases), Path(args.out)
    for name in names:
        if not (source_root / name / "counts.hex").exists():
            print(f"replay: FAIL, {source_root / name} holds no case")
            return 1
        if (out_root / name).exists() and (out_root / name).resolve() == (source_root / name).resolve():
            print(f"replay: FAIL, {out_root / name} is the committed case itself")
            return 1
    folders = sorted(path.parent.name for path in source_root.glob("*/counts.hex"))
    unknown = [name for name in folders if name not in [make.__name__ for make in cases.CASES]]
    if unknown and not args.names:
        print(f"replay: FAIL, cases in {source_root} that are not of release 1.1: {', '.join(unknown)}")
        return 1

    print(f"replay: {len(names)} cases of {source_root} through the model of {args.model}, into {out_root}")
    allowed, faults = defaultdict(Counter), defaultdict(Counter)
    for name in names:
        try:
            replay = Replay(cases, name, source_root / name, out_root / name).run()
        except Exception as error:  # a model that refuses the inputs fails the replay
            print(f"  {name}: the model refuses the inputs: {type(error).__name__}: {error}")
            faults[name]["model"] += 1
            continue
        for line in replay.lines:
            print(line)
        allowed[name], faults[name] = replay.allowed, replay.faults

    print("replay: words that differ from release 1.1, by case and class")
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
        print(f"replay: FAIL, {bad} words differ that are not allowed (allowed: {summary})")
        return 1
    print(f"replay: pass, {sum(total.values())} words differ, all allowed ({summary})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
