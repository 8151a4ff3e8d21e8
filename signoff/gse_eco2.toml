# Sign-off configuration of gse_eco2, the metal-only ECO 2 on the routed database of gse (release 2.0)
include = ["signoff/gse_eco2.limits.toml"]
design = "designs/gse_eco2.json"
patience = 3

[files]
synth = "build/eco2/synth/gse.v"
def = "build/eco2/final/gse.def"
gds = "build/eco2/final/gse.gds"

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
model = ["build/eco2/src/sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["build/eco2/src/sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["build/eco2/src/sim/fakeram_256x64.sv"]

# scan chains are stitched in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# inputs that the specification ignores
[[allow]]
what = "unread_input"
names = ["det_in_tdata[48]", "det_in_tdata[49]", "det_in_tdata[50]", "det_in_tdata[51]", "det_in_tdata[52]", "det_in_tdata[53]", "det_in_tdata[54]", "det_in_tdata[55]", "det_in_tdata[56]", "det_in_tdata[57]", "det_in_tdata[58]", "det_in_tdata[59]", "det_in_tdata[60]", "det_in_tdata[61]", "det_in_tdata[62]", "det_in_tdata[63]"]
reason = "bits 63:48 of a detection record are ignored by the interface, so nothing reads them"

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
to = ["u_core_reset_sync.stage_1", "u_core_reset_sync.stage_2", "u_ring_reset_sync.stage_1", "u_ring_reset_sync.stage_2"]
reason = "each reset pin is asserted asynchronously and released through its domain's reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_link.u_config_receiver.acknowledge", "u_link.u_kernel_receiver.acknowledge", "u_link.u_status_sender.request", "u_ring.u_config_sender.request", "u_ring.u_kernel_sender.request", "u_ring.u_status_receiver.acknowledge"]
reason = "requests and acknowledges of the four-phase bundle handshakes, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.reset", "u_ring_reset_sync.reset"]
reason = "each domain's clocked reset reaches the other domain as a level through a two-flop synchronizer, to return that side's handshakes to idle"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_config_sender.bundle", "u_ring.u_kernel_sender.bundle", "u_link.u_status_sender.bundle"]
reason = "held bundles, captured only under an enable that follows from the synchronized request of the same handshake"

# The rebuilt base of release 2.0 is the start. The ECO changes metal only: the same cells in the
# same places, fill and taps too, and no wire or via from V4 up.
[frozen]
start = "build/final/gse.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
except = ["spare_77_sdfhx1"]
reason = "ECO 2 is a metal-only change on the routed database of release 2.0; spare_77_sdfhx1, the late flag's spare flop, becomes a sink of the checker's gated clock leaf"

# Goals of release 2.1: no cell added, moved, removed or resized, and the goals of release 2.0
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"

[[goal]]
figure = "period_ns"
max = 1.06667

[[goal]]
figure = "placed_cells"
max = 90000

[[goal]]
figure = "ir_drop_pct"
max = 2.0

[[goal]]
figure = "standard_cell_power_mw"
value = "clock_power_mw + sequential_power_mw + combinational_power_mw"

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.025
