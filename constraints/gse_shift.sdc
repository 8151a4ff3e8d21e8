# Flesherton-GSE, scan shift at 100 MHz (times in ps, loads in fF)

# A design built in a folder of its own names its Grade 1 setup in GRADE1_SETUP
if {[info exists ::env(GRADE1_SETUP)]} {
  source $::env(GRADE1_SETUP)
} else {
  source build/grade1/grade1.tcl
}

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan shift on
# The tester holds scan_en high for the whole shift, and the clock gates pass every edge through their test enable.
set_case_analysis 1 [get_ports scan_en]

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

# Core domain ports, 40% of the shift period
set core_inputs [get_ports {tile_in_tvalid tile_in_tdata* tile_in_tuser* tile_in_tlast tile_out_tready
                            det_in_tvalid det_in_tdata* det_in_tuser det_in_tlast res_out_tready}]
set core_outputs [get_ports {tile_in_tready tile_out_tvalid tile_out_tdata* tile_out_tuser* tile_out_tlast
                             det_in_tready res_out_tvalid res_out_tdata* res_out_tuser res_out_tlast}]
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Ring domain ports, 40% of the shift period
set ring_inputs [get_ports {ring_in_* scan_in[16]}]
set ring_outputs [get_ports {ring_out_* scan_out[16]}]
set_input_delay {*}$ring -max 4000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 4000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# Resets
# The bounds below are those of functional mode, one functional core period.
set core_period 1066.667
# The resets are asserted asynchronously at their synchronizers, so only their arrival is bounded, to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
# An asynchronous reset has no hold relation to the clock, since the synchronizer releases it.
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# Ring and core crossings
# Chains never cross domains, but the functional crossings stay in the netlist and keep the functional bound.
set_max_delay $core_period -ignore_clock_latency -from [all_registers -clock ring_clk] -to [get_clocks core_clk]
# Same bound for the status bundle and the acknowledges on the way back to the ring.
set_max_delay $core_period -ignore_clock_latency -from [all_registers -clock core_clk] -to [get_clocks ring_clk]
# The tester's two clocks are not phase related, so a hold check across them has no meaning.
set_false_path -hold -from [all_registers -clock ring_clk] -to [get_clocks core_clk]
# Same for the core-to-ring direction.
set_false_path -hold -from [all_registers -clock core_clk] -to [get_clocks ring_clk]
