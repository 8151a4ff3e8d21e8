# Routing of gse

source flow/settings.tcl
set_thread_count $thread_count
file mkdir build/route

# Design at the slow and fast corners
define_corners slow fast
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db build/cts/gse.odb
set ::scan_en_free 1
set ::clock_tree_built 1
read_sdc constraints/gse_func.sdc
set_fast_corner_derates
source $platform/setRC.tcl
layout_hook estimates $extraction_rules

set barred {}
foreach cell [get_lib_cells $dont_use] {
  set name [get_name $cell]
  if {[lsearch -glob $freed $name] < 0 && [lsearch -exact $barred $name] < 0} {
    lappend barred $name
  }
}
set_dont_use $barred

# Clock nets by level
source flow/clock_levels.tcl
set block [ord::get_db_block]
set trunk_nets {}
set leaf_nets {}
dict for {name level} [clock_net_levels $block] {
  lappend ${level}_nets [$block findNet $name]
}
puts "route: [llength $trunk_nets] clock nets above the last buffer level, [llength $leaf_nets] leaf nets"

# Global route
# Signals use M2 to M7. Clock nets above the last buffer level keep to the trunk layers, and leaf
# nets to the layers below them.
set_routing_layers -signal $signal_layers -clock [join $grade1_clock_trunk_layers -]
layout_hook clock_layers $trunk_nets [join $grade1_clock_trunk_layers -] $leaf_nets $clock_leaf_layers
set_global_routing_layer_adjustment $signal_layers $global_route_adjustment
# The router writes a congestion report only where some gcell edge is over capacity, so a report of an
# earlier run is removed before each route that writes one, and no report means none.
file delete build/route/congestion.rpt
global_route -congestion_report_file build/route/congestion.rpt -verbose

# Timing on global routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
# Slews on detailed routes came out up to 5 ps over the global routes' estimate (80 ps against 75 on
# one net of 16 loads), so electrical repair keeps a tenth of the limit in hand. It runs again after
# the timing repairs, which size loads up without looking at their driver's slew (an INVx2 grown to
# INVx11 took an SDFHx1's output to 94 ps).
repair_design -slew_margin 10
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
repair_design -slew_margin 10
detailed_placement
optimize_mirroring
check_placement -verbose
file delete build/route/congestion_repaired.rpt
global_route -start_incremental
global_route -end_incremental -congestion_report_file build/route/congestion_repaired.rpt
# Second round on the new routes
# Legalization and the incremental routes after the repairs above took the search channels' worst
# path from +41 to -12.9 ps (spares and the new grid in place), so setup is repaired once more on
# the routes that detailed routing will follow. Sizing alone keeps the placement as it is, and hold
# and slew are repaired after it again, since sizing took one flop output to 81 ps and FF hold to 3.3 ps.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -skip_buffering
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
repair_design -slew_margin 10
detailed_placement
file delete build/route/congestion_repaired.rpt
global_route -start_incremental
global_route -end_incremental -congestion_report_file build/route/congestion_repaired.rpt
set spots 0
if {[file exists build/route/congestion_repaired.rpt]} {
  set report [open build/route/congestion_repaired.rpt]
  set spots [regexp -all -line {^violation type:} [read $report]]
  close $report
}
puts "route: global route leaves $spots gcell edges over the adjusted capacity"
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
puts [format "route: global route setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Detailed route
# The adjustment keeps a quarter of each layer's tracks back for the router, so an edge over it by a
# track or two still has room.
detailed_route -output_drc build/route/drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1

# Antennas
# The ASAP7 technology LEF has no antenna rules, so the check finds nothing and no diode is placed.
puts "route: [check_antennas -report_file build/route/antenna.rpt] antenna violations"

# Fill
# Filler cells take every gap in the rows. They carry only the supply rails, so they cannot short the routed wires.
filler_placement $fill_cells
global_connect
check_placement -verbose

set markers [regexp -all -line {^violation type:} [read [open build/route/drc.rpt]]]
puts "route: $markers router markers"

write_db build/route/gse.odb
write_def build/route/gse.def
