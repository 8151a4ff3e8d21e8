# Skew, insertion delay and slew of each clock of a routed gse, after extraction
# CLOCK_DEF names the DEF (build/final/gse.def) and CLOCK_CORNER the corner (slow or fast).

source flow/settings.tcl
set_thread_count $thread_count
set def_file build/final/gse.def
if {[info exists ::env(CLOCK_DEF)]} {
  set def_file $::env(CLOCK_DEF)
}
set corner slow
if {[info exists ::env(CLOCK_CORNER)]} {
  set corner $::env(CLOCK_CORNER)
}
set ::env(SIGNOFF_ROLE) $corner

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [expr {$corner eq "slow" ? $slow_libs : $fast_libs}] {
  read_liberty $lib
}
read_def $def_file
extract_parasitics -ext_model_file $extraction_rules
set spef [file rootname $def_file]_clock_$corner.spef
write_spef $spef
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/gse_func.sdc

set failures 0
proc finding {text} {
  puts "clock $::corner FAIL $text"
  incr ::failures
}

# Registers off every clock
# A register or macro clock pin that no clock reaches was left off the tree. Spare flops have their
# clock tied until a fix uses them, and the floorplan check holds that.
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[string match "$spare_prefix*" [get_full_name $pin]]} continue
  if {![llength [get_property $pin clocks]]} {
    lappend unclocked [get_full_name $pin]
  }
}
if {[llength $unclocked]} {
  finding "[llength $unclocked] register clock pins without a clock, such as [lindex $unclocked 0]"
}

# Latency of every register and macro clock pin, late and on the rising edge
# Clock gates are left out, since they stand higher in the tree on purpose.
foreach clock [all_clocks] {
  set name [get_name $clock]
  set registers {}
  set macros {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set master [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
    if {[string match ICG* $master]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} continue
    if {$master in $grade1_macros} {
      lappend macros [list $arrival [get_full_name $pin]]
    } else {
      lappend registers [list $arrival [get_full_name $pin]]
    }
  }
  if {![llength $registers]} {
    finding "$name: no register is clocked"
    continue
  }
  set registers [lsort -real -index 0 $registers]
  set times [lmap item $registers {lindex $item 0}]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set early [lindex $registers 0]
  set late [lindex $registers end]
  puts [format "clock %s %s: %d registers, insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps (earliest %s, latest %s)" \
    $corner $name [llength $registers] [lindex $early 0] [lindex $late 0] $mean \
    [expr {[lindex $late 0] - [lindex $early 0]}] [lindex $early 1] [lindex $late 1]]
  foreach item $macros {
    puts [format "clock %s %s: macro %s at %.1f ps, %+.1f ps from the registers' mean" $corner $name \
      [lindex $item 1] [lindex $item 0] [expr {[lindex $item 0] - $mean}]]
  }
}

# Slew on every pin of the clock networks
set limit $grade1_max_transition_clock
set worst 0.0
set worst_pin ""
set over 0
foreach pin [get_pins -hierarchical *] {
  if {![get_property $pin is_clock]} continue
  set slew [get_property $pin slew_max]
  if {$slew eq "" || ![string is double $slew]} continue
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew > $limit} {
    incr over
  }
}
puts [format "clock %s: largest clock slew %.1f ps at %s, limit %g ps" $corner $worst $worst_pin $limit]
if {$over} {
  finding "$over clock pins over the $limit ps slew limit"
}

puts "clock $corner report: [expr {$failures ? "FAIL ($failures)" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
