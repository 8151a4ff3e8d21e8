# Clock arrival and clock path of every register, and the worst hold path into every flop D pin, of a routed gse
# PAIRS_CORNER names the corner (slow or fast) and PAIRS_OUT the folder for the tables (build/final/pairs_CORNER).

source flow/settings.tcl
set_thread_count $thread_count
set corner slow
if {[info exists ::env(PAIRS_CORNER)]} {
  set corner $::env(PAIRS_CORNER)
}
set out build/final/pairs_$corner
if {[info exists ::env(PAIRS_OUT)]} {
  set out $::env(PAIRS_OUT)
}
file mkdir $out
set ::env(SIGNOFF_ROLE) $corner

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [expr {$corner eq "slow" ? $slow_libs : $fast_libs}] {
  read_liberty $lib
}
read_db build/final/gse.odb

# Parasitics as the final timing stage extracts them
extract_parasitics -ext_model_file $extraction_rules
write_spef $out/gse_$corner.spef
read_spef $out/gse_$corner.spef
set ::clock_tree_built 1
read_sdc constraints/gse_func.sdc

set block [ord::get_db_block]

# Cells from a clock pin up to the port, each as name:master
proc clock_chain {term} {
  set chain {}
  set net [$term getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      lappend chain "[$net getName]:port"
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    lappend chain "[$inst getName]:$master"
    set input [$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return [join $chain " < "]
}

# Registers and SRAMs
# The midway arrival of early and late is the one that the sign-off's skew figure spreads.
set registers [open $out/registers.tsv w]
puts $registers "pin\tmaster\tearly\tlate\tchain"
set earliest [dict create]
set latest [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(SDFH|DFF)} $master]} {
    set term [$inst findITerm CLK]
  } elseif {$master in $grade1_macros} {
    set term [$inst findITerm clk]
  } else {
    continue
  }
  set name "[$inst getName]/[[$term getMTerm] getName]"
  set pin [get_pins $name]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  puts $registers [join [list $name $master $early $late [clock_chain $term]] "\t"]
  if {$master in $grade1_macros || ![string is double -strict $early]} continue
  set middle [expr {($early + $late) / 2.0}]
  foreach clock [get_property $pin clocks] {
    set key [get_name $clock]
    if {![dict exists $earliest $key] || $middle < [lindex [dict get $earliest $key] 0]} {
      dict set earliest $key [list $middle [$inst getName]]
    }
    if {![dict exists $latest $key] || $middle > [lindex [dict get $latest $key] 0]} {
      dict set latest $key [list $middle [$inst getName]]
    }
  }
}
close $registers

# Worst hold path into every flop D pin, with the terms of its clock skew
set data_pins [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == D"]
set paths [find_timing_paths -path_delay min -to $data_pins -group_path_count [llength $data_pins] \
  -endpoint_path_count 1 -unique_paths_to_endpoint]
set hold [open $out/hold_paths.tsv w]
puts $hold "endpoint\tstartpoint\tslack\tcapture_pin\tcapture_delay\tcrpr"
foreach path $paths {
  set capture [get_property $path endpoint_clock_pin]
  puts $hold [join [list [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]] \
    [get_property $path slack] [expr {$capture in {"" NULL} ? "" : [get_full_name $capture]}] \
    [sta::time_sta_ui [$path target_clk_delay]] [sta::time_sta_ui [$path check_crpr]]] "\t"]
}
close $hold

# Clock paths of the earliest and latest flop of each clock, shown as the capture side of a setup path
dict for {clock first} $earliest {
  set last [dict get $latest $clock]
  puts [format "pairs: %s %s flops from %.1f to %.1f ps midway, spread %.1f ps" $corner $clock \
    [lindex $first 0] [lindex $last 0] [expr {[lindex $last 0] - [lindex $first 0]}]]
  foreach extreme [list $first $last] {
    report_checks -path_delay max -to [get_pins [lindex $extreme 1]/D] -format full_clock_expanded -digits 1
  }
}
puts "pairs: $corner [llength $paths] hold paths into [llength $data_pins] flop D pins, tables in $out"
