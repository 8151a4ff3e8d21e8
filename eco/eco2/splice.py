#!/usr/bin/env python3
"""Splices the wiring of the changed nets from the scratch routing into the connected DEF, and holds the rest to the base."""

import argparse
import re
import sys

SECTIONS = ("COMPONENTS", "PINS", "SPECIALNETS", "NETS")


def read_def(path):
    """The DEF as text before, inside and after each section, with the entries of the sections by name."""
    text = open(path).read()
    parts = {}
    for section in SECTIONS:
        match = re.search(rf"^{section} \d+ ;\n(.*?)^END {section}\n", text, re.S | re.M)
        if not match:
            sys.exit(f"splice: {path} has no {section} section")
        entries = {}
        order = []
        for entry in re.split(r"(?m)^(?=\s*- )", match.group(1)):
            if not entry.strip():
                continue
            name = entry.split()[1]
            entries[name] = entry
            order.append(name)
        parts[section] = (match.start(), match.end(), entries, order)
    return text, parts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="routed DEF of release 2.0")
    parser.add_argument("--connected", required=True, help="the base with the ECO's connections, changed nets unrouted")
    parser.add_argument("--scratch", required=True, help="the scratch copy with the changed nets routed")
    parser.add_argument("--edits", required=True, help="the ECO's edits, whose reroute lines name the changed nets")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    changed = []
    for line in open(args.edits):
        words = line.split()
        if words and words[0] == "reroute":
            changed.append(words[1])
    base_text, base = read_def(args.base)
    text, connected = read_def(args.connected)
    _, scratch = read_def(args.scratch)

    # Cells and pins are the base's, exactly
    faults = []
    for section in ("COMPONENTS", "PINS"):
        if base[section][2] != connected[section][2]:
            differ = [name for name in set(base[section][2]) | set(connected[section][2])
                      if base[section][2].get(name) != connected[section][2].get(name)]
            faults.append(f"{len(differ)} {section.lower()} differ from the base, such as {sorted(differ)[:3]}")
    if base["SPECIALNETS"][2] != connected["SPECIALNETS"][2]:
        faults.append("the special nets differ from the base")

    # Every unchanged net keeps its base entry, connections and wires alike
    nets = connected["NETS"][2]
    for name, entry in nets.items():
        plain = name.replace("\\", "")
        if plain in changed:
            continue
        if base["NETS"][2].get(name) != entry:
            faults.append(f"net {plain} differs from the base")
    missing = [name for name in changed if name not in {n.replace("\\", "") for n in nets}]
    if missing:
        faults.append(f"changed nets missing from the connected DEF: {missing}")
    if faults:
        sys.exit("splice: " + "; ".join(faults[:6]))

    # The changed nets take their routed entries from the scratch copy, which holds them as the
    # only regular nets
    routed = {name.replace("\\", ""): entry for name, entry in scratch["NETS"][2].items()}
    spliced = {}
    for name, entry in nets.items():
        plain = name.replace("\\", "")
        if plain in changed:
            # A tie net whose every spare is now used keeps only its driver, and has no wire
            pins = re.findall(r"\(\s*\S+\s+\S+\s*\)", entry.split("+", 1)[0])
            if len(pins) == 1 and plain in routed and "ROUTED" not in routed[plain]:
                spliced[name] = routed[plain]
                continue
            if plain not in routed or "ROUTED" not in routed[plain]:
                sys.exit(f"splice: net {plain} is not routed in the scratch copy")
            entry = routed[plain]
            for layer in re.findall(r"\b(M[5-9]|Pad)\b", entry) + re.findall(r"\bVIA(?:[4-9]\d|\d[5-9])\w*", entry):
                sys.exit(f"splice: net {plain} is routed on {layer}")
        spliced[name] = entry
    start, end, _, order = connected["NETS"]
    body = "".join(spliced[name] for name in order)
    section = f"NETS {len(order)} ;\n{body}END NETS\n"
    with open(args.out, "w") as handle:
        handle.write(text[:start] + section + text[end:])
    print(f"splice: {len(changed)} changed nets from the scratch routing, {len(order) - len(changed)} nets as in the base, "
          f"cells, pins and supplies as in the base")


if __name__ == "__main__":
    main()
