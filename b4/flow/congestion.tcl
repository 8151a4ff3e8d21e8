# Trial global route of the placed gse_b4, for the channel's congestion and timing on routes

source flow/settings.tcl
set_thread_count $thread_count

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_db build/place/gse.odb
set ::scan_en_free 1
read_sdc constraints/gse_func.sdc
source $platform/setRC.tcl
layout_hook estimates $extraction_rules

# Global route
# The clock is still ideal, so its nets are routed as signals. The routing stage's adjustment applies.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $global_route_adjustment
# The router writes its report only where some gcell edge is over capacity, so no report means none.
file delete build/place/congestion.rpt
global_route -congestion_report_file build/place/congestion.rpt -allow_congestion -verbose
set spots 0
if {[file exists build/place/congestion.rpt]} {
  set spots [regexp -all -line {^violation type:} [read [open build/place/congestion.rpt]]]
}
puts "congestion: global route leaves $spots gcell edges over the adjusted capacity"

# Timing on global routes at the slow corner
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {fanout capacitance slew} -digits 1
puts [format "congestion: setup on global routes WNS %.1f ps, TNS %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
