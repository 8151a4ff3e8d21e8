#!/usr/bin/env python3
"""Derive the Grade 1 setup from the installed ASAP7 kit and write it as a Tcl fragment.

The fragment is sourced by the constraints and by the layout scripts. The script
stops with a non-zero exit, and writes nothing, if any Grade 1 value would be
looser than what the kit itself sets.
"""

import argparse
import gzip
import os
import re
import sys
from pathlib import Path

# Grade 1 values
MAX_TRANSITION_DATA_PS = 75.0
MAX_TRANSITION_CLOCK_PS = 40.0
OCV = 0.05
AGING_AT_SLOW = 0.07
MACRO_OCV = 0.10
SIGNAL_LAYERS = ("M1", "M7")
CLOCK_TRUNK_LAYERS = ("M6", "M7")
SUPPLY_LAYERS = ("M8", "M9")
VT_ORDER = ("L", "R", "SL")
MACROS = ("fakeram_256x128", "fakeram_256x64", "fakeram7_128x64")

CORNERS = {"SS": "slow", "TT": "typical", "FF": "fast"}
LIBRARY_GROUPS = (("AO", "211120.lib.gz"), ("INVBUF", "220122.lib.gz"), ("OA", "211120.lib.gz"),
                  ("SEQ", "220123.lib"), ("SIMPLE", "211120.lib.gz"))
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


class Looser(Exception):
    pass


def read_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def liberty_header(path):
    """Time unit in ps, default max transition in ps, nominal voltage and temperature."""
    head = read_text(path)
    head = head[:head.find("cell (") if "cell (" in head else len(head)]
    unit = re.search(r'time_unit\s*:\s*"1(ps|ns)"', head)
    scale = 1.0 if unit and unit.group(1) == "ps" else 1000.0
    found = {"scale": scale}
    for key in ("default_max_transition", "nom_voltage", "nom_temperature"):
        match = re.search(rf"{key}\s*:\s*([-\d.eE+]+)", head)
        found[key] = float(match.group(1)) if match else None
    if found["default_max_transition"] is not None:
        found["default_max_transition"] *= scale
    return found


def platform_settings(platform):
    """The variables of the platform's config.mk that set defaults with = or ?=."""
    settings = {}
    for line in read_text(platform / "config.mk").splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match and match.group(1) not in settings:
            settings[match.group(1)] = match.group(2)
    return settings


def layer_numbers(tech_lef):
    """Routing layers of the technology LEF, in order from the substrate."""
    names = re.findall(r"^LAYER\s+(\S+)\s*\n\s*TYPE\s+ROUTING", read_text(tech_lef), re.M)
    return {name: index for index, name in enumerate(names)}


def macro_libraries(lib_folder, name):
    """The Liberty files that the kit ships for a macro, and whether they cover the corners."""
    files = sorted(lib_folder.glob(f"{name}*.lib*"))
    per_corner = [path for path in files if re.search(r"_(SS|TT|FF|WC|TC|BC)[_.]", path.name)]
    return files, bool(per_corner)


def tcl_list(words):
    return "{" + " ".join(str(word) for word in words) + "}"


def derive(flow_home, macro_names=MACROS):
    platform = flow_home / "platforms" / "asap7"
    lib_folder = platform / "lib" / "NLDM"
    settings = platform_settings(platform)
    layers = layer_numbers(platform / "lef" / "asap7_tech_1x_201209.lef")

    # Cell libraries by corner
    corners = {}
    kit_transition = []
    for corner, role in CORNERS.items():
        files = []
        for vt in VT_ORDER:
            for group, ending in LIBRARY_GROUPS:
                path = lib_folder / f"asap7sc7p5t_{group}_{VT_NAMES[vt]}_{corner}_nldm_{ending}"
                if not path.exists():
                    raise FileNotFoundError(path)
                files.append(path)
        header = liberty_header(files[0])
        kit_transition += [liberty_header(path)["default_max_transition"] for path in files]
        corners[corner] = {"role": role, "libs": files, "voltage": header["nom_voltage"],
                           "temperature": header["nom_temperature"]}

    # Macro libraries
    macros = {}
    for name in macro_names:
        files, has_corners = macro_libraries(lib_folder, name)
        if not files:
            raise FileNotFoundError(f"{lib_folder}/{name}.lib")
        macros[name] = {"lib": files[0], "typical_only": not has_corners,
                        "lef": platform / "lef" / f"{name}.lef"}
        kit_transition.append(liberty_header(files[0])["default_max_transition"])

    # Transition limits
    kit_limit = min(value for value in kit_transition if value is not None)
    if MAX_TRANSITION_DATA_PS > kit_limit or MAX_TRANSITION_CLOCK_PS > kit_limit:
        raise Looser(f"transition limits {MAX_TRANSITION_DATA_PS}/{MAX_TRANSITION_CLOCK_PS} ps exceed the kit's {kit_limit} ps")

    # Routing layers
    kit_signal = (settings.get("MIN_ROUTING_LAYER", "M1"), settings.get("MAX_ROUTING_LAYER", "M7"))
    kit_clock_bottom = settings.get("MIN_CLK_ROUTING_LAYER", kit_signal[0])
    if layers[SIGNAL_LAYERS[1]] > layers[kit_signal[1]]:
        raise Looser(f"signals up to {SIGNAL_LAYERS[1]}, above the kit's {kit_signal[1]}")
    if layers[CLOCK_TRUNK_LAYERS[0]] < layers[kit_clock_bottom] or layers[CLOCK_TRUNK_LAYERS[1]] > layers[kit_signal[1]]:
        raise Looser(f"clock trunks on {CLOCK_TRUNK_LAYERS}, outside the kit's clock layers {kit_clock_bottom} to {kit_signal[1]}")
    for layer in SUPPLY_LAYERS:
        if layer not in layers:
            raise Looser(f"supply layer {layer} is not in the technology LEF")

    # Derates
    # The kit's flow times without derates (1.0), so any Grade 1 figure must lie on the far side of 1.0.
    derates = {}
    for corner, data in corners.items():
        aging = AGING_AT_SLOW if data["role"] == "slow" else 0.0
        derates[corner] = {
            "cell_late": round(1.0 + OCV + aging, 4),
            "cell_early": round(1.0 - OCV, 4),
            "net_late": round(1.0 + OCV, 4),
            "net_early": round(1.0 - OCV, 4),
            "macro_late": round(1.0 + MACRO_OCV + aging, 4),
            "macro_early": round(1.0 - MACRO_OCV, 4),
        }
        for key, value in derates[corner].items():
            if (key.endswith("late") and value < 1.0) or (key.endswith("early") and value > 1.0):
                raise Looser(f"{key} derate {value} at {corner} is looser than the kit's 1.0")

    return {"platform": platform, "settings": settings, "corners": corners, "macros": macros,
            "kit_transition": kit_limit, "kit_signal": kit_signal, "kit_clock_bottom": kit_clock_bottom,
            "derates": derates}


def fragment(setup):
    lines = ["# Grade 1 setup for ASAP7, written by scripts/grade1.py from the installed kit", ""]
    lines += [f"set grade1_platform {setup['platform']}",
              f"set grade1_kit_max_transition {setup['kit_transition']:g}",
              f"set grade1_kit_signal_layers {tcl_list(setup['kit_signal'])}",
              ""]

    lines += ["# Limits", f"set grade1_max_transition_data {MAX_TRANSITION_DATA_PS:g}",
              f"set grade1_max_transition_clock {MAX_TRANSITION_CLOCK_PS:g}",
              f"set grade1_signal_layers {tcl_list(SIGNAL_LAYERS)}",
              f"set grade1_clock_trunk_layers {tcl_list(CLOCK_TRUNK_LAYERS)}",
              f"set grade1_supply_layers {tcl_list(SUPPLY_LAYERS)}",
              ""]

    lines += ["# Corners"]
    roles = {data["role"]: corner for corner, data in setup["corners"].items()}
    lines.append(f"set grade1_corner_of_role {tcl_list(f'{role} {corner}' for role, corner in roles.items())}")
    for corner, data in setup["corners"].items():
        lines.append(f"set grade1_libs({corner}) {tcl_list(data['libs'])}")
        lines.append(f"set grade1_condition({corner}) {tcl_list([data['voltage'], data['temperature']])}")
    lines.append("")

    lines += ["# Macros"]
    lines.append(f"set grade1_macros {tcl_list(setup['macros'])}")
    typical_only = [name for name, data in setup["macros"].items() if data["typical_only"]]
    lines.append(f"set grade1_typical_only_macros {tcl_list(typical_only)}")
    for name, data in setup["macros"].items():
        lines.append(f"set grade1_macro_lib({name}) {data['lib']}")
        lines.append(f"set grade1_macro_lef({name}) {data['lef']}")
    lines.append("")

    lines += ["# Derates by corner"]
    for corner, values in setup["derates"].items():
        pairs = " ".join(f"{key} {value:g}" for key, value in values.items())
        lines.append(f"set grade1_derate({corner}) {{{pairs}}}")
    lines.append("")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--out", default="build/grade1/grade1.tcl")
    parser.add_argument("--macros", nargs="+", default=list(MACROS), metavar="NAME",
                        help="the kit's SRAM macros of the design, each with its LEF and Liberty view")
    args = parser.parse_args()

    try:
        setup = derive(Path(args.flow_home), args.macros)
    except (Looser, FileNotFoundError, KeyError) as error:
        print(f"grade1: refused: {error}", file=sys.stderr)
        return 1

    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    temporary = out.with_suffix(".tmp")
    temporary.write_text(fragment(setup))
    temporary.replace(out)
    print(f"grade1: wrote {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
