#!/usr/bin/env python3
"""Each planted difference in a copy of the 1.1 cases or of the patched model must fail the replay."""

import argparse
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
REPLAY = ROOT / "eco" / "eco1" / "replay.py"
CASES = ROOT / "tests" / "cases"
RELEASE_1_1 = ("workload", "edges", "ties", "matching", "malformed", "kernel", "ranking", "flagged")
TDM_BIT = 50


def words(folder, name):
    return [int(line, 16) for line in (folder / name).read_text().split()]


def put(folder, name, line, word, digits):
    lines = (folder / name).read_text().split("\n")
    lines[line] = f"{word:0{digits}x}"
    (folder / name).write_text("\n".join(lines))


def reads(folder):
    """Register address of each line of ring_expect.hex."""
    return [(word >> 32) & 0xFF for word in words(folder, "ring.hex") if not (word >> 40) & 1]


def read_line(folder, address, last=True):
    lines = [n for n, found in enumerate(reads(folder)) if found == address]
    return lines[-1] if last else lines[0]


def packet_lines(folder, tile):
    """(targets, detections) of a results packet: targets as (range, Doppler), detections as {line: (range, Doppler)}."""
    packets = []
    for line, word in enumerate(words(folder, "res_out.hex")):
        data = word & ((1 << 64) - 1)
        if word >> 64 & 1:
            packets.append(([], {}))
        elif data >> 62 == 1:
            packets[-1][0].append(((data >> 32) & 0x7F, (data >> 40) & 0x3F))
        elif data >> 62 == 2:
            packets[-1][1][line] = (data & 0x7F, (data >> 8) & 0x3F)
    return packets[tile]


def ntx3_tile_line(folder, offset):
    """Line of a detection of the kernel case's NTX 3 tile (its third) at a target's Doppler plus offset."""
    targets, detections = packet_lines(folder, 2)
    for line, (r, d) in sorted(detections.items()):
        if any(r == row and d == (bin + offset) % 64 for row, bin in targets):
            return line
    raise ValueError(f"no detection at +{offset} in the kernel case's third tile")


# Faults in the committed files. Each edits the copy of one case and returns the
# line (from 1) that the replay must name, as CASE/FILE:LINE: CLASS (NOT ALLOWED).

def tile_out_word(folder):
    """One cleaned sample of edges off by one LSB."""
    line = 1000
    put(folder, "tile_out.hex", line, words(folder, "tile_out.hex")[line] ^ 1, 37)
    return "edges", "tile_out.hex", line + 1, "tile_out"


def flag_far_from_new_images(folder):
    """A TDM flag on a detection of the NTX 3 tile at +16, which lies near no new image."""
    line = ntx3_tile_line(folder, 16)
    put(folder, "res_out.hex", line, words(folder, "res_out.hex")[line] | 1 << TDM_BIT, 17)
    return "kernel", "res_out.hex", line + 1, "flag"


def other_flag_on_new_image(folder):
    """The sidelobe flag as well as the TDM flag on a detection at a +21 image."""
    line = ntx3_tile_line(folder, 21)
    put(folder, "res_out.hex", line, words(folder, "res_out.hex")[line] | 1 << 49, 17)
    return "kernel", "res_out.hex", line + 1, "flag"


def flag_in_other_tile(folder):
    """A TDM flag on a detection of the kernel case's first tile (NTX 4) that it does not flag."""
    _, detections = packet_lines(folder, 0)
    data = words(folder, "res_out.hex")
    line = next(line for line in sorted(detections) if not (data[line] >> 48) & 7)
    put(folder, "res_out.hex", line, data[line] | 1 << TDM_BIT, 17)
    return "kernel", "res_out.hex", line + 1, "flag"


def flagged_off_by_one(folder):
    """The closing FLAGGED read of the kernel case one lower, so that it grows by 4 for 3 new flags."""
    line = read_line(folder, 0x0A)
    put(folder, "ring_expect.hex", line, words(folder, "ring_expect.hex")[line] - 1, 9)
    return "kernel", "ring_expect.hex", line + 1, "FLAGGED"


def flagged_in_other_case(folder):
    """FLAGGED of the flagged case changed, in a case that programs no NTX = 3."""
    line = read_line(folder, 0x0A)
    put(folder, "ring_expect.hex", line, words(folder, "ring_expect.hex")[line] + 1, 9)
    return "flagged", "ring_expect.hex", line + 1, "FLAGGED"


def id_of_another_version(folder):
    """The ID read of ties from another version, 0x47534500."""
    line = read_line(folder, 0x00)
    put(folder, "ring_expect.hex", line, 1 << 32 | 0x47534500, 9)
    return "ties", "ring_expect.hex", line + 1, "ID"


def id_not_compared(folder):
    """The ID read of malformed with its compare bit clear."""
    line = read_line(folder, 0x00)
    put(folder, "ring_expect.hex", line, 0x47534501, 9)
    return "malformed", "ring_expect.hex", line + 1, "ID"


def threshold_read(folder):
    """The closing THRESHOLD read of workload changed."""
    line = read_line(folder, 0x01)
    put(folder, "ring_expect.hex", line, words(folder, "ring_expect.hex")[line] ^ 1, 9)
    return "workload", "ring_expect.hex", line + 1, "read"


def header_errors(folder):
    """The error bits of a results header of matching."""
    data = words(folder, "res_out.hex")
    line = next(n for n, word in enumerate(data) if word >> 64 & 1)
    put(folder, "res_out.hex", line, data[line] ^ 1 << 36, 17)
    return "matching", "res_out.hex", line + 1, "header"


def target_record(folder):
    """The Doppler offset code of a target record of ranking."""
    data = words(folder, "res_out.hex")
    line = next(n for n, word in enumerate(data) if not word >> 64 & 1 and (word >> 62) & 3 == 1)
    put(folder, "res_out.hex", line, data[line] ^ 1 << 52, 17)
    return "ranking", "res_out.hex", line + 1, "record"


def tile_count(folder):
    """counts.hex of edges with one tile more."""
    data = words(folder, "counts.hex")
    put(folder, "counts.hex", 6, data[6] + 1, 8)
    return "edges", "counts.hex", 7, "counts"


FILE_FAULTS = [
    ("edges", tile_out_word), ("kernel", flag_far_from_new_images), ("kernel", other_flag_on_new_image),
    ("kernel", flag_in_other_tile), ("kernel", flagged_off_by_one), ("flagged", flagged_in_other_case),
    ("ties", id_of_another_version), ("malformed", id_not_compared), ("workload", threshold_read),
    ("matching", header_errors), ("ranking", target_record), ("edges", tile_count),
]

# Faults in the patched model: (name, cases replayed, text, replacement, class the replay must name)
MODEL_FAULTS = [
    ("version_not_raised", ("edges",), "ID_VALUE = 0x47534502", "ID_VALUE = 0x47534501",
     "edges/ring_expect.hex:7: ID (NOT ALLOWED)"),
    ("images_of_four_for_three", ("kernel",), "3: (21, 43)", "3: (16, 32, 48)", "flag (NOT ALLOWED)"),
    ("three_left_out", ("kernel",), "{2: (32,), 3: (21, 43), 4:", "{2: (32,), 4:",
     "kernel/res_out.hex:33: tdm flag (NOT ALLOWED)"),
    ("four_changed_too", ("workload",), "4: (16, 32, 48)", "4: (16, 32, 43)",
     "flag (NOT ALLOWED)"),
]


def replay(out, cases, model, names):
    command = [sys.executable, str(REPLAY), "--cases", str(cases), "--model", str(model), "--out", str(out), *names]
    return subprocess.run(command, capture_output=True, text=True)


def judged(label, result, marker):
    """A fault is caught when the replay fails and names the planted word."""
    caught = result.returncode == 1 and marker in result.stdout
    print(f"replay faults: {label}: {'caught' if caught else 'MISSED'}, exit {result.returncode}, "
          f"{'named' if marker in result.stdout else 'not named'}: {marker}")
    if not caught:
        print(result.stdout[-3000:] + result.stderr[-2000:])
    return caught


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--out", required=True, help="scratch folder, emptied first")
    parser.add_argument("--model", default=str(ROOT / "build" / "eco1" / "src" / "model"), help="patched model")
    args = parser.parse_args()
    out, model = Path(args.out).resolve(), Path(args.model).resolve()
    if not (model / "cases.py").exists():
        print(f"replay faults: FAIL, no patched model in {model}; run 'make eco1-sources' first")
        return 1
    shutil.rmtree(out, ignore_errors=True)
    clean = out / "clean" / "cases"
    for name in RELEASE_1_1:
        shutil.copytree(CASES / name, clean / name)

    failures = 0
    result = replay(out / "clean" / "replayed", clean, model, [])
    passed = result.returncode == 0 and "replay: pass" in result.stdout
    failures += not passed
    print(f"replay faults: clean copy: {'passes' if passed else 'FAILS'}, exit {result.returncode}")
    if not passed:
        print(result.stdout[-3000:] + result.stderr[-2000:])

    for name, fault in FILE_FAULTS:
        folder = out / fault.__name__ / "cases"
        shutil.copytree(clean / name, folder / name)
        case, file, line, kind = fault(folder / name)
        marker = f"{case}/{file}:{line}: {kind} (NOT ALLOWED)"
        result = replay(out / fault.__name__ / "replayed", folder, model, [name])
        failures += not judged(fault.__name__, result, marker)

    for name, names, text, replacement, marker in MODEL_FAULTS:
        copy = out / name / "model"
        shutil.copytree(model, copy, ignore=shutil.ignore_patterns("__pycache__"))
        source = (copy / "gse_model.py").read_text()
        if source.count(text) != 1:
            print(f"replay faults: {name}: FAIL, the patched model does not hold {text!r} once")
            failures += 1
            continue
        (copy / "gse_model.py").write_text(source.replace(text, replacement))
        result = replay(out / name / "replayed", clean, copy, list(names))
        failures += not judged(f"{name} (model {text!r} -> {replacement!r})", result, marker)

    if failures:
        print(f"replay faults: FAIL, {failures} of {1 + len(FILE_FAULTS) + len(MODEL_FAULTS)} checks went wrong")
        return 1
    print(f"replay faults: pass, the clean copy passes and all {len(FILE_FAULTS) + len(MODEL_FAULTS)} faults are caught")
    return 0


if __name__ == "__main__":
    sys.exit(main())
