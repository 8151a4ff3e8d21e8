"""Merge the routed DEF of gse with the layouts of its cells into one GDS file.

Run by KLayout: klayout -zz -r scripts/gds_merge.py -rd def=DEF -rd out=GDS [-rd settings=flow/settings.tcl]
"""

import re
import subprocess
import sys

import pya

SETTINGS = ("tech_lef", "cell_lefs", "macro_lefs", "klayout_tech", "cell_gds", "gds_empty_cells")


def read_settings(path):
    script = f"source {{{path}}}\n" + "".join(f'puts "{name}\\t[set {name}]"\n' for name in SETTINGS)
    output = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    return dict(line.split("\t", 1) for line in output.splitlines() if "\t" in line)


def fail(message):
    print(f"gds: FAIL {message}")
    sys.exit(1)


def main():
    settings = read_settings(globals().get("settings", "flow/settings.tcl"))
    technology = pya.Technology.technology_from_xml(open(settings["klayout_tech"]).read())
    options = technology.load_layout_options
    # The LEF paths of the technology file count from the DEF's folder, so they are replaced by full paths.
    options.lefdef_config.lef_files = [settings["tech_lef"]] + settings["cell_lefs"].split() + settings["macro_lefs"].split()
    options.lefdef_config.macro_resolution_mode = 1

    layout = pya.Layout()
    layout.read(def_path, options)
    top = layout.top_cell()

    # Cell views from LEF give way to the cells' own layouts
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for path in settings["cell_gds"].split():
        layout.read(path)

    merged = pya.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(top.name)
    merged_top.copy_tree(top)

    empty = re.compile(settings["gds_empty_cells"])
    missing = []
    for cell in merged.each_cell():
        if cell.cell_index() != merged_top.cell_index() and cell.is_empty() and not empty.fullmatch(cell.name):
            missing.append(cell.name)
    if missing:
        fail(f"{len(missing)} cells without a layout, such as {missing[0]}")

    # No timestamps, so that the same routed design always gives the same file
    options = pya.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    merged.write(out_path, options)
    instances = sum(1 for _ in merged_top.each_inst())
    print(f"gds: wrote {out_path}, top cell {merged_top.name}, {instances} instances, {merged.cells()} cells")


def_path = globals()["def"]
out_path = globals()["out"]
main()
