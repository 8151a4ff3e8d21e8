# Timing of the routed gse after extraction, at one corner a session (TIMING_CORNER slow or fast)

source flow/settings.tcl
set_thread_count $thread_count
set corner $::env(TIMING_CORNER)
set ::env(SIGNOFF_ROLE) $corner

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [expr {$corner eq "slow" ? $slow_libs : $fast_libs}] {
  read_liberty $lib
}
read_db build/final/gse.odb

# Parasitics first, since the port budgets are read off the propagated clock
extract_parasitics -ext_model_file $extraction_rules
write_spef build/final/gse_$corner.spef
read_spef build/final/gse_$corner.spef

# Functional mode as sign-off reads it, with scan_en held low
set ::clock_tree_built 1
read_sdc constraints/gse_func.sdc

report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
puts [format "final: %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $corner \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]

# scan_en against the test controller's rule
# Functional mode holds scan_en low by case analysis, so it is released here and timed from the
# port to every scan enable and clock gate test input, as in one core period. The integration
# notes give the rule, which allows eight.
unset_case_analysis [get_ports scan_en]
set enable_pins [get_pins -hierarchical */SE]
foreach limit {max min} {
  foreach path [find_timing_paths -from [get_ports scan_en] -to $enable_pins -path_delay $limit -group_path_count 1] {
    set points [get_property $path points]
    set port_arrival [get_property [lindex $points 0] arrival]
    set pin_arrival [get_property [lindex $points end] arrival]
    puts [format "final: %s scan_en %s at %s (%s), %.1f ps after the edge, %.1f ps from the port, slack %.1f ps" \
      $corner [expr {$limit eq "max" ? "latest" : "earliest"}] [get_full_name [get_property $path endpoint]] \
      [get_name [get_property $path endpoint_clock]] $pin_arrival [expr {$pin_arrival - $port_arrival}] [get_property $path slack]]
  }
}
puts "final: $corner scan_en reaches [llength $enable_pins] scan enable and clock gate test inputs"
