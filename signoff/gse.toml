# Sign-off configuration of the block gse, flat, one level
include = "signoff/gse.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/gse.v"
def = "build/final/gse.def"
gds = "build/final/gse.gds"

# functional mode
[[mode]]
name = "func"
sdc = ["constraints/gse_func.sdc"]

# scan shift at 100 MHz
[[mode]]
name = "shift"
sdc = ["constraints/gse_shift.sdc"]

# SRAM macros, with the project's own behavioural models
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# scan chains are stitched in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
