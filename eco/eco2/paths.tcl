# Worst setup and hold through every net that ECO 2 touches, in one layout at one corner and mode
# (PATHS_LAYOUT base or eco, TIMING_CORNER slow or fast, PATHS_MODE func or shift)

source flow/settings.tcl
set_thread_count $thread_count
set corner $::env(TIMING_CORNER)
set mode $::env(PATHS_MODE)
set folder [expr {$::env(PATHS_LAYOUT) eq "base" ? "build/final" : "build/eco2/final"}]
set ::env(SIGNOFF_ROLE) $corner

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [expr {$corner eq "slow" ? $slow_libs : $fast_libs}] {
  read_liberty $lib
}
read_db $folder/gse.odb
extract_parasitics -ext_model_file $extraction_rules
set spef build/eco2/timing/$::env(PATHS_LAYOUT)_$corner.spef
file mkdir build/eco2/timing
write_spef $spef
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/gse_$mode.sdc
if {$corner eq "fast"} {
  set_fast_corner_derates
}

# Nets of the patch, with the cells that drive and load them
set nets {}
set links {}
set edits [open build/eco2/patch/edits.txt]
while {[gets $edits line] >= 0} {
  if {[lindex $line 0] eq "reroute"} {
    lappend nets [lindex $line 1]
  }
  if {[lindex $line 0] eq "connect" && [lindex $line 2] eq "SI"} {
    lappend links [lindex $line 1]/SI
  }
}
close $edits

# Hold of the scan links that the patch makes, as the base's pins have them
foreach name $links {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} continue
  set ends [find_timing_paths -to $pin -path_delay min]
  if {[llength $ends]} {
    puts [format "paths: %s %s link %s hold %.1f" $mode $corner $name [get_property [lindex $ends 0] slack]]
  }
}

foreach name $nets {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    puts "paths: $name absent"
    continue
  }
  set row {}
  foreach delay {max min} {
    set ends [find_timing_paths -through $net -path_delay $delay -group_path_count 1]
    if {[llength $ends] == 0} {
      lappend row "-"
      continue
    }
    set end [lindex $ends 0]
    lappend row [format "%.1f" [get_property $end slack]] \
      [get_full_name [get_property $end endpoint]]
  }
  puts "paths: $mode $corner $name setup [lrange $row 0 1] hold [lrange $row 2 3]"
}
report_checks -path_delay max -group_path_count 1 -digits 1 -format end
puts [format "paths: %s %s worst setup %.1f ps, hold %.1f ps" $mode $corner \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
