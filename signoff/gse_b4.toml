# Sign-off configuration of gse_b4, the four-bank derivative of release 2.1 on a database of its own
include = ["signoff/gse_b4.limits.toml"]
design = "designs/gse_b4.json"
patience = 3

[files]
synth = "build/b4/synth/gse.v"
def = "build/b4/final/gse.def"
gds = "build/b4/final/gse.gds"

# functional mode
[[mode]]
name = "func"
sdc = ["constraints/gse_func.sdc"]
vars = { GRADE1_SETUP = "build/b4/grade1/grade1.tcl" }

# scan shift at 100 MHz
[[mode]]
name = "shift"
sdc = ["constraints/gse_shift.sdc"]
vars = { GRADE1_SETUP = "build/b4/grade1/grade1.tcl" }

# SRAM macros, with the project's own behavioural models
[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.sv"]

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

# Goals of the derivative: those of release 2.0, and the die of its own outline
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

# outline of the derivative's own trial synthesis: a rectangle 1.2 times as wide as tall, sized for
# 52% starting utilization (die 234.252 x 195.210 um)
[[goal]]
figure = "die_area_um2"
max = 45729
