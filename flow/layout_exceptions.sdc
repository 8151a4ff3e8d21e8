# Layout flow exceptions on top of the functional constraints (times in ps)

# Scan enable at the ring flops
# The functional constraints' multicycle on scan_en counts core periods, but it also reaches the ring
# flops, where it puts the hold edge about 61 ns late and hold repair would pad every path. The ring
# flops get the same 10 ns for setup, counted in core periods from the launch, and hold at the launch edge.
set_multicycle_path -setup -start 8 -from [get_ports scan_en] -to [get_clocks ring_clk]
set_multicycle_path -hold -start 7 -from [get_ports scan_en] -to [get_clocks ring_clk]
