# Flesherton-GSE, the specification's limits for gse_eco3, an ECO of release 2.1 of the block gse (the same limits as gse)

kind = "block"
kit = "asap7"

# planned size: twice the estimate of 50,000 instances, since synthesis settings move the count by half
cells = 100000

[limits]
ir_drop_pct = 3
clock_slew_ps = 40

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_128x64 = 1.5
macro_mw.fakeram_256x64 = 1.5

[timing]
max_slew_ns = 0.075
max_delay_ns = 1.25

# clocks, functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

# clocks, scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

# tile streams, west edge
[[timing.port]]
name = ["tile_in_*", "tile_out_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# detection and result streams, south edge
[[timing.port]]
name = ["det_in_*", "res_out_*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# register ring, north edge
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# clocks, resets and scan ports in functional mode
[[timing.port]]
name = ["core_clk", "core_rst_n", "ring_clk", "ring_rst_n", "scan_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# tile time of the workload run (tiles of 64 iterations), against 1,024 tiles in a 50 ms frame at 800 MHz
[[goal]]
figure = "bench_tile_cycles"
max = 39062

# frozen outline: a rectangle 1.2 times as wide as tall, sized for 52% starting utilization (die 233.928 x 194.940 um)
[[goal]]
figure = "die_area_um2"
max = 45610
