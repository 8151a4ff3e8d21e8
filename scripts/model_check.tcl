# Timing of sample ports of the routed gse, to hold the hand-off timing model against
# MODEL_CORNER names the corner (slow or fast). The session reads the views' constraints, with the
# corner's derates and without drivers and loads, and times each sample port from the clock's edge
# at the block's pin, as the model does.

source flow/settings.tcl
set_thread_count $thread_count
set corner $::env(MODEL_CORNER)
set ::env(SIGNOFF_ROLE) $corner

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [expr {$corner eq "slow" ? $slow_libs : $fast_libs}] {
  read_liberty $lib
}
read_db build/final/gse.odb
read_spef build/final/gse_$corner.spef
set ::clock_tree_built 1
set ::abstract_view 1
read_sdc constraints/gse_func.sdc

# Sample ports, one each way on every stream and on the ring
set inputs {tile_in_tdata[0] core_clk tile_out_tready core_clk det_in_tdata[0] core_clk res_out_tready core_clk ring_in_data[0] ring_clk}
set outputs {tile_in_tready core_clk tile_out_tdata[0] core_clk det_in_tready core_clk res_out_tdata[0] core_clk ring_out_data[0] ring_clk}

# The model leaves clock uncertainty to the integrator, and counts from the edge at the pin, not
# from the port budgets.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
foreach {name clock} $inputs {
  unset_input_delay [get_ports $name]
  set_input_delay 0 -clock $clock [get_ports $name]
}
foreach {name clock} $outputs {
  unset_output_delay [get_ports $name]
  set_output_delay 0 -clock $clock [get_ports $name]
}

# Setup and hold at each sample input
foreach {name clock} $inputs {
  set period [get_property [get_clocks $clock] period]
  set path [find_timing_paths -from [get_ports $name] -path_delay max]
  puts [format "model check: %s %s setup 0 %.3f" $name $clock [expr {$period - [get_property $path slack]}]]
  set path [find_timing_paths -from [get_ports $name] -path_delay min]
  puts [format "model check: %s %s hold 0 %.3f" $name $clock [expr {-[get_property $path slack]}]]
}

# Clock to output, with no load and with 10 fF
foreach load {0 10} {
  foreach {name clock} $outputs {
    set_load $load [get_ports $name]
    foreach {limit arc} {max late min early} {
      set path [find_timing_paths -to [get_ports $name] -path_delay $limit]
      set arrival [get_property [lindex [get_property $path points] end] arrival]
      puts [format "model check: %s %s %s %s %.3f" $name $clock $arc $load $arrival]
    }
  }
}

# Clock insertion delay
foreach clock {core_clk ring_clk} {
  with_output_to_variable text [list report_clock_latency -clock $clock -digits 3]
  foreach limit {min max} {
    set worst {}
    foreach edge {rise fall} {
      set at [string first "$edge -> $edge" $text]
      if {$at < 0 || ![regexp {\n\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency} [string range $text $at end] line early late]} {
        error "model check: no $edge latency of $clock"
      }
      lappend worst [expr {$limit eq "min" ? $early : $late}]
    }
    set value [expr {$limit eq "min" ? min([lindex $worst 0], [lindex $worst 1]) : max([lindex $worst 0], [lindex $worst 1])}]
    puts [format "model check: %s %s latency_%s 0 %.3f" $clock $clock $limit $value]
  }
}
report_checks -to [get_ports {tile_out_tdata[0]}] -path_delay max -format full_clock_expanded -digits 2
