# Hand-off views of the routed gse, one corner and mode a session (VIEW_CORNER slow or fast,
# VIEW_MODE func or shift)

source flow/settings.tcl
set_thread_count $thread_count
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set ::env(SIGNOFF_ROLE) $corner
file mkdir build/views

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [expr {$corner eq "slow" ? $slow_libs : $fast_libs}] {
  read_liberty $lib
}
read_db build/final/gse.odb
read_spef build/final/gse_$corner.spef

# The mode's constraints with the corner's Grade 1 derates
# The drivers and loads of the block's own runs are left out, since the integration gives its
# own. A driving cell on the clock port would otherwise go into every arc of the model.
set ::clock_tree_built 1
set ::abstract_view 1
read_sdc constraints/gse_$mode.sdc
write_sdc -digits 3 build/views/gse_${mode}_$corner.sdc

# Timing model of the functional mode
# Only one corner is loaded, so the fast model gets the fast clock-to-output and hold times.
# The model writer puts the derates into the setup and hold arcs but leaves them out of the
# clock insertion and clock-to-output arcs. Those arrivals are therefore taken here with and
# without the derates, and the make step after this session moves each such arc by the difference.
proc model_arrivals {} {
  set found {}
  foreach clock [all_clocks] {
    with_output_to_variable text [list report_clock_latency -clock $clock -digits 3]
    foreach edge {rise fall} {
      set at [string first "$edge -> $edge" $text]
      if {$at < 0 || ![regexp {\n\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency} [string range $text $at end] line early late]} {
        error "views: no $edge latency of [get_name $clock] in the clock latency report"
      }
      dict set found "latency [get_name $clock] $edge min" $early
      dict set found "latency [get_name $clock] $edge max" $late
    }
  }
  foreach port [all_outputs] {
    foreach edge {rise fall} {
      foreach limit {max min} {
        set path [find_timing_paths -${edge}_to $port -path_delay $limit]
        if {$path eq ""} continue
        set clock [get_name [get_property $path startpoint_clock]]
        set arrival [get_property [lindex [get_property $path points] end] arrival]
        dict set found "output [get_name $port] $clock $edge $limit" $arrival
      }
    }
  }
  return $found
}

if {$mode eq "func"} {
  write_timing_model -library_name gse_$corner -cell_name gse build/views/gse_${corner}_model.lib
  set derate $grade1_derate([dict get $grade1_corner_of_role $corner])
  set derated [model_arrivals]
  unset_timing_derate
  set plain [model_arrivals]
  set arrivals [open build/views/gse_${corner}_arrivals.txt w]
  puts $arrivals "derate [dict get $derate cell_late] [dict get $derate cell_early]"
  dict for {key time} $derated {
    puts $arrivals "$key $time [dict get $plain $key]"
  }
  close $arrivals
}

# Abstract, once, with every layer in use blocked over the outline
# The make step after this session opens the monitor keep-out in it.
if {$mode eq "func" && $corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers build/views/gse_abstract.lef
}
puts "views: $mode constraints at $corner written"
