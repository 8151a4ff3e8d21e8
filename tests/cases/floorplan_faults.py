#!/usr/bin/env python3
"""Plant one floorplan fault at a time in a copy of the placed DEF; the floorplan check must catch each."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))
from check_floorplan import read_settings


def die_of(text):
    return [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]


def cell_in_keepout(text, settings):
    """A placed standard cell moved into the northeast corner."""
    die = die_of(text)
    match = re.search(r"^(\s+- \S+ \S+_ASAP7_75t_\S+ .*?\+ PLACED \()( -?\d+ -?\d+ )(\) \w+ ;)$", text, re.M)
    return text[:match.start(2)] + f" {die[2] - 10000} {die[3] - 10000} " + text[match.end(2):]


def flipped_bank(text, settings):
    """The bottom bank 0 mirrored about the x axis, so its clock pin leaves the gap."""
    match = re.search(r"^(\s+- \S*bank\\?\[0\\?\]\S* fakeram_256x128 .*?\) )(\w+)( ;)$", text, re.M)
    flipped = {"N": "FS", "FN": "S", "FS": "N", "S": "FN"}[match.group(2)]
    return text[:match.start(2)] + flipped + text[match.end(2):]


def pin_on_wrong_side(text, settings):
    """tile_in_tvalid moved from the west edge to the north edge."""
    die = die_of(text)
    match = re.search(r"(- tile_in_tvalid \+ NET .*?\+ (?:PLACED|FIXED) \()( -?\d+ -?\d+ )(\))", text, re.S)
    return text[:match.start(2)] + f" {die[2] // 3} {die[3] - 12} " + text[match.end(2):]


def broken_chain(text, settings):
    """One scan flop's SI taken off its net."""
    match = re.search(rf" \( (?!{re.escape(settings['spare_prefix'])})\S+ SI \)", text[text.index("\nNETS "):])
    start = text.index("\nNETS ") + match.start()
    return text[:start] + text[start + len(match.group(0)):]


def strap_in_keepout(text, settings):
    """An M5 supply strap drawn through the keep-out."""
    die = die_of(text)
    x = die[2] - 5000
    match = re.search(r"^(\s+- VDD .*?\+ ROUTED )", text[text.index("\nSPECIALNETS "):], re.M | re.S)
    start = text.index("\nSPECIALNETS ") + match.end()
    return text[:start] + f"M5 120 + SHAPE STRIPE ( {x} {die[3] - 20000} ) ( {x} {die[3] - 3000} )\n      NEW " + text[start:]


def moved(text, name, x, y):
    """The component moved to a new place, in database units."""
    match = re.search(rf"^(\s+- {re.escape(name)} \S+ .*?\+ PLACED \()( -?\d+ -?\d+ )(\) \w+ ;)$", text, re.M)
    return text[:match.start(2)] + f" {x} {y} " + text[match.end(2):]


def place_of(text, name):
    match = re.search(rf"^\s+- {re.escape(name)} \S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.M)
    return int(match.group(1)), int(match.group(2))


def group(text, settings, number):
    return re.findall(rf"^\s+- ({re.escape(settings['spare_prefix'])}{number}_\w+) \S+_ASAP7_75t_", text, re.M)


def member(settings, number, master):
    role = master.split("_")[0].lower()
    return f"{settings['spare_prefix']}{number}_{role}"


def bank_columns(text):
    return sorted({int(x) for x in re.findall(r"^\s+- \S+ fakeram_256x128 .*?\( (-?\d+) -?\d+ \)", text, re.M)})


def spares_out_of_west(text, settings):
    """Every spare group of the west strip moved into the centre, so the west strip has none."""
    columns = bank_columns(text)

    def shift(match):
        x = int(match.group(2))
        if x < columns[0]:
            x += (columns[1] + columns[2]) // 2
        return f"{match.group(1)}{x}{match.group(3)}"
    return re.sub(rf"^(\s+- {re.escape(settings['spare_prefix'])}\S+ \S+ .*?\+ PLACED \( )(-?\d+)( -?\d+ \) \w+ ;)$",
                  shift, text, flags=re.M)


def spare_input_open(text, settings):
    """The A input of group 1's NAND taken off its tie net."""
    name = member(settings, 1, settings["spare_cells"][0])
    return text.replace(f" ( {name} A )", "", 1)


def spare_input_on_rail(text, settings):
    """The A input of group 1's NAND moved from its tie net onto VSS."""
    name = member(settings, 1, settings["spare_cells"][0])
    text = text.replace(f" ( {name} A )", "", 1)
    start = text.index("\nSPECIALNETS ")
    match = re.search(r"^\s+- VSS( \( PIN VSS \))?", text[start:], re.M)
    return text[:start + match.end()] + f" ( {name} A )" + text[start + match.end():]


def spare_flop_in_chain(text, settings):
    """Group 1's flop put into a chain in front of the first flop whose scan input is found."""
    flop = member(settings, 1, next(cell for cell in settings["spare_cells"] if cell.startswith("SDFH")))
    text = text.replace(f" ( {flop} SI )", "", 1)
    start = text.index("\nNETS ")
    match = re.search(rf" \( ((?!{re.escape(settings['spare_prefix'])})\S+) SI \)", text[start:])
    text = text[:start + match.start()] + f" ( {flop} SI )" + text[start + match.end():]
    line_end = text.index("\n", start + 1)
    return text[:line_end + 1] + f"    - spare_fault_link ( {flop} QN ) ( {match.group(1)} SI ) + USE SIGNAL ;\n" + text[line_end + 1:]


def spare_member_missing(text, settings):
    """Group 1's AOI taken out, with its pins."""
    name = member(settings, 1, next(cell for cell in settings["spare_cells"] if cell.startswith("AOI")))
    text = re.sub(rf"^\s+- {re.escape(name)} .*\n", "", text, count=1, flags=re.M)
    return re.sub(rf" \( {re.escape(name)} \w+ \)", "", text)


def spares_on_trunk(text, settings):
    """Group 2 moved onto the clock trunk's column, 10 um below the clock pin."""
    pin = re.search(r"- core_clk \+ NET .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.S)
    x, y = int(pin.group(1)), int(pin.group(2)) - 10000
    for offset, name in enumerate(group(text, settings, 2)):
        text = moved(text, name, x + 270 * (offset % 3), y - 270 * (offset // 3))
    return text


def spares_in_hold_strip(text, settings):
    """Group 3 moved into the hold strip west of bank 1, whose pins face west."""
    x, y = place_of(text, next(re.finditer(r"^\s+- (\S*bank\\?\[1\\?\]\S*) fakeram_256x128 ", text, re.M)).group(1))
    x -= round(1000 * (settings["macro_halo"] + settings["hold_strip_width"] / 2))
    for offset, name in enumerate(group(text, settings, 3)):
        text = moved(text, name, x, y + 40000 + 270 * offset)
    return text


FAULTS = {
    "cell_in_keepout": (cell_in_keepout, "keep-out cells"),
    "flipped_bank": (flipped_bank, "bank orientation"),
    "pin_on_wrong_side": (pin_on_wrong_side, "pin sides"),
    "broken_chain": (broken_chain, "scan chains"),
    "strap_in_keepout": (strap_in_keepout, "keep-out wires"),
    "spares_out_of_west": (spares_out_of_west, "spare spread"),
    "spare_input_open": (spare_input_open, "spare pins"),
    "spare_input_on_rail": (spare_input_on_rail, "spare pins"),
    "spare_flop_in_chain": (spare_flop_in_chain, "spare flops"),
    "spare_member_missing": (spare_member_missing, "spare groups"),
    "spares_on_trunk": (spares_on_trunk, "spare places"),
    "spares_in_hold_strip": (spares_in_hold_strip, "spare places"),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--out", default="build/tests")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    original = Path(args.def_path).read_text()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    caught, missed = 0, 0
    for name, (plant, check) in FAULTS.items():
        faulted = out / f"{name}.def"
        faulted.write_text(plant(original, settings))
        result = subprocess.run([sys.executable, "scripts/check_floorplan.py", "--def", str(faulted), "--settings", args.settings],
                                capture_output=True, text=True)
        failed = [line for line in result.stdout.splitlines() if line.startswith(f"FAIL {check}:")]
        if result.returncode != 0 and failed:
            caught += 1
            print(f"caught {name}: {failed[0]}")
        else:
            missed += 1
            print(f"MISSED {name}: the check '{check}' did not fail (exit {result.returncode})")
    print(f"{caught} passed, {missed} failed")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
