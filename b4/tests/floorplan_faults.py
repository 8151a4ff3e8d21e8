#!/usr/bin/env python3
"""The release's floorplan faults, planted on a placed DEF of gse_b4; the floorplan check must catch each."""

import importlib.util
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
spec = importlib.util.spec_from_file_location("release_faults", ROOT / "tests/cases/floorplan_faults.py")
release = importlib.util.module_from_spec(spec)
spec.loader.exec_module(release)


# Faults that find the banks by their master
def bank_pattern(settings, index):
    return rf"^(\s+- (\S*bank\\?\[{index}\\?\]\S*) {re.escape(settings['bank_master_name'])} .*?\) )(\w+)( ;)$"


def flipped_bank(text, settings):
    """Bank 0 mirrored about the x axis, so its clock pin leaves the gap."""
    match = re.search(bank_pattern(settings, 0), text, re.M)
    flipped = {"N": "FS", "FN": "S", "FS": "N", "S": "FN"}[match.group(3)]
    return text[:match.start(3)] + flipped + text[match.end(3):]


def bank_columns(text, settings):
    master = re.escape(settings["bank_master_name"])
    return sorted({int(x) for x in re.findall(rf"^\s+- \S+ {master} .*?\( (-?\d+) -?\d+ \)", text, re.M)})


def spares_out_of_west(text, settings):
    """Every spare group of the west strip moved east by the mean x of the outer bank columns, into the
    channel, so the west strip has none."""
    columns = bank_columns(text, settings)
    offset = (columns[0] + columns[-1]) // 2

    def shift(match):
        x = int(match.group(2))
        if x < columns[0]:
            x += offset
        return f"{match.group(1)}{x}{match.group(3)}"
    return re.sub(rf"^(\s+- {re.escape(settings['spare_prefix'])}\S+ \S+ .*?\+ PLACED \( )(-?\d+)( -?\d+ \) \w+ ;)$",
                  shift, text, flags=re.M)


def spares_in_hold_strip(text, settings):
    """Group 3 moved into the hold strip west of bank 1, whose pins face west."""
    name = re.search(bank_pattern(settings, 1), text, re.M).group(2)
    x, y = release.place_of(text, name)
    x -= round(1000 * (settings["macro_halo"] + settings["hold_strip_width"] / 2))
    for offset, member in enumerate(release.group(text, settings, 3)):
        text = release.moved(text, member, x, y + 40000 + 270 * offset)
    return text


release.FAULTS.update({
    "flipped_bank": (flipped_bank, "bank orientation"),
    "spares_out_of_west": (spares_out_of_west, "spare spread"),
    "spares_in_hold_strip": (spares_in_hold_strip, "spare places"),
})

if __name__ == "__main__":
    sys.exit(release.main())
