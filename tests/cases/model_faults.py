"""Feeds faulty timing models to the model comparison, which must fail on each at the expected arcs."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))
import timing_model


def as_written(views, out, corner):
    """The model as the writer leaves it, before its clock arcs take the derates."""
    return views / f"gse_{corner}_model.lib"


def port_budget(views, out, corner):
    """The 500 ps input budget of tile_in_tdata[0] left in its setup arcs."""
    model = timing_model.Model(views / f"gse_{corner}.lib")
    pins = {name: (start, end) for name, direction, start, end in model.pins()}
    edits = []
    for related, kind, early, tables in model.arcs(*pins["tile_in_tdata[0]"]):
        if kind == "setup_rising":
            for table, span, axes, values in tables:
                edits.append((span, timing_model.format_values(axes, [value + 500.0 for value in values])))
    if not edits:
        raise ValueError("tile_in_tdata[0] has no setup arc")
    text = model.text
    for (first, last), replacement in sorted(edits, reverse=True):
        text = text[:first] + replacement + text[last:]
    path = out / f"gse_{corner}_budget.lib"
    path.write_text(text)
    return path


# Each fault, with the arcs that must be reported as differing
FAULTS = [
    (as_written, {"late", "early", "latency_min", "latency_max"}),
    (port_budget, {"setup"}),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder of the built views and the comparison logs")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    views = Path(args.views)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    failures = 0
    for corner in ("slow", "fast"):
        sta = views / f"model_check_{corner}.log"
        if not sta.exists():
            print(f"model faults: FAIL, {sta} is missing; run the comparison first")
            return 1
        for fault, arcs in FAULTS:
            model = fault(views, out, corner)
            result = subprocess.run([sys.executable, str(ROOT / "scripts" / "timing_model.py"), "compare",
                                     "--model", str(model), "--sta", str(sta)], capture_output=True, text=True)
            flagged = set()
            for line in result.stdout.splitlines():
                if line.endswith("MISMATCH"):
                    flagged.add(re.split(r"\s{2,}", line)[2].split()[0])
            caught = result.returncode == 1 and arcs <= flagged
            failures += not caught
            print(f"model faults: {corner} {fault.__name__}: {'caught' if caught else 'MISSED'}, "
                  f"exit {result.returncode}, differing arcs {', '.join(sorted(flagged)) or 'none'}")
    if failures:
        print(f"model faults: FAIL, {failures} faults not caught")
        return 1
    print("model faults: pass, every fault caught")
    return 0


if __name__ == "__main__":
    sys.exit(main())
