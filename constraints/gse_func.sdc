# Flesherton-GSE, functional mode (times in ps, loads in fF)

# A design built in a folder of its own names its Grade 1 setup in GRADE1_SETUP
if {[info exists ::env(GRADE1_SETUP)]} {
  source $::env(GRADE1_SETUP)
} else {
  source build/grade1/grade1.tcl
}

# Clocks
# 937.5 MHz, the command clock of LPDDR5X at 7,500 MT/s. The database serves the 800 MHz grade too.
set core_period 1066.667
# The same database serves the 800 MHz grade, which its own timing run checks at CORE_PERIOD_PS=1250
if {[info exists ::env(CORE_PERIOD_PS)]} {
  set core_period $::env(CORE_PERIOD_PS)
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set ring_period 10000
if {[info exists ::synthesis_core_periods_per_ring]} {
  # Synthesis drops the crossing bounds and times the crossings from clock to clock, which needs a
  # whole number of core periods to a ring period, so that the nearest edges lie one core period apart.
  set ring_period [expr {$::synthesis_core_periods_per_ring * $core_period}]
}
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan shift off
if {!([info exists ::scan_en_free] && $::scan_en_free)} {
  # Functional mode holds scan_en low. The layout flow sets scan_en_free so that it also repairs hold on the shift paths.
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
# The hand-off views set abstract_view and go without them, since the integration gives its own.
if {!([info exists ::abstract_view] && $::abstract_view)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
  set_load 10 [all_outputs]
}

# Transitions
set_max_transition $grade1_max_transition_data [current_design]
set_max_transition -clock_path $grade1_max_transition_clock [all_clocks]

# Derates for this corner
set role slow
if {[info exists ::env(SIGNOFF_ROLE)]} {
  set role $::env(SIGNOFF_ROLE)
}
set derate $grade1_derate([dict get $grade1_corner_of_role $role])
set macros [get_lib_cells [lmap name $grade1_typical_only_macros {string cat */ $name}]]
set_timing_derate -late -cell_delay [dict get $derate cell_late]
set_timing_derate -early -cell_delay [dict get $derate cell_early]
set_timing_derate -late -net_delay [dict get $derate net_late]
set_timing_derate -early -net_delay [dict get $derate net_early]
set_timing_derate -late -cell_delay [dict get $derate macro_late] $macros
set_timing_derate -early -cell_delay [dict get $derate macro_early] $macros

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# Tile streams, west
set tile_inputs [get_ports {tile_in_tvalid tile_in_tdata* tile_in_tuser* tile_in_tlast tile_out_tready}]
set tile_outputs [get_ports {tile_in_tready tile_out_tvalid tile_out_tdata* tile_out_tuser* tile_out_tlast}]
set_input_delay {*}$core -max 500 $tile_inputs
set_input_delay {*}$core -min 0 $tile_inputs
set_output_delay {*}$core -max 500 $tile_outputs
set_output_delay {*}$core -min 0 $tile_outputs

# Detection and result streams, south
set result_inputs [get_ports {det_in_tvalid det_in_tdata* det_in_tuser det_in_tlast res_out_tready}]
set result_outputs [get_ports {det_in_tready res_out_tvalid res_out_tdata* res_out_tuser res_out_tlast}]
set_input_delay {*}$core -max 625 $result_inputs
set_input_delay {*}$core -min 0 $result_inputs
set_output_delay {*}$core -max 625 $result_outputs
set_output_delay {*}$core -min 0 $result_outputs

# Register ring, north
set ring_inputs [get_ports {ring_in_*}]
set ring_outputs [get_ports {ring_out_*}]
set_input_delay {*}$ring -max 4000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 4000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# Scan ports, 40% of their own domain's period
set core_scan_inputs [get_ports scan_en]
set core_scan_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max [expr {0.4 * $core_period}] $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max [expr {0.4 * $core_period}] $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$ring -max 4000 [get_ports {scan_in[16]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$ring -max 4000 [get_ports {scan_out[16]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[16]}]

# Scan enable in the layout flow
if {[info exists ::scan_en_free] && $::scan_en_free} {
  # scan_en only changes with shift at 100 MHz, and eight core periods (8,533 ps) lie inside the
  # 10 ns shift period, so its tree gets that long to settle. The ring flops already have their
  # own 10 ns period, so only the core flops take it.
  set_multicycle_path -setup 8 -from [get_ports scan_en] -to [get_clocks core_clk]
  # The hold edge stays where it was for the setup of one core period.
  set_multicycle_path -hold 7 -from [get_ports scan_en] -to [get_clocks core_clk]
  # The two clocks have no common period at 1066.667 ps, so a core-timed scan_en would meet the ring
  # flops and gates at an arbitrary pair of edges. The ring side is timed from a delay of its own, at
  # 40% of the ring period as for the other ring ports, and the core-timed delay is cut from it.
  set_input_delay {*}$ring -max 4000 -add_delay [get_ports scan_en]
  set_input_delay {*}$ring -min 0 -add_delay [get_ports scan_en]
  set_false_path -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks ring_clk]
  set_false_path -from [get_clocks ring_clk] -through [get_ports scan_en] -to [get_clocks core_clk]
}

# Resets
# The resets are asserted asynchronously at their synchronizers, so only their arrival is bounded, to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
# An asynchronous reset has no hold relation to the clock, since the synchronizer releases it.
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# Ring and core crossings
# The handshake synchronizers carry every crossing, so the bundles only need to settle within one core period.
set_max_delay $core_period -ignore_clock_latency -from [all_registers -clock ring_clk] -to [get_clocks core_clk]
# Same bound for the status bundle and the acknowledges on the way back to the ring.
set_max_delay $core_period -ignore_clock_latency -from [all_registers -clock core_clk] -to [get_clocks ring_clk]
# The clocks are asynchronous, so a hold check across them has no meaning.
set_false_path -hold -from [all_registers -clock ring_clk] -to [get_clocks core_clk]
# Same for the core-to-ring direction.
set_false_path -hold -from [all_registers -clock core_clk] -to [get_clocks ring_clk]
