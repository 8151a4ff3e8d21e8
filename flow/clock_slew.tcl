# Clock slew repair on the routed database of gse

source flow/settings.tcl
set_thread_count $thread_count
file mkdir build/eco

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_db build/route/gse.odb
set ::clock_tree_built 1
read_sdc constraints/gse_func.sdc
set block [ord::get_db_block]

source flow/clock_levels.tcl

# Worst slew over a net's loads, after extraction at the slow corner
proc extract {name} {
  extract_parasitics -ext_model_file $::extraction_rules
  write_spef build/eco/$name.spef
  read_spef build/eco/$name.spef
}
proc worst_load_slew {net} {
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    set worst [expr {max($worst, $slew)}]
  }
  return $worst
}

# Nets over the limit
# Routing can take a leaf net well past the tree builder's estimate where buffers for the macros were
# hung on it late, so every clock net is measured on its routed wires. Trunk buffers are placed by
# the floorplan and stay, so a trunk net over the limit stops the stage.
set limit $grade1_max_transition_clock
set levels [clock_net_levels $block]
extract before
set over {}
dict for {name level} $levels {
  set net [$block findNet $name]
  set slew [worst_load_slew $net]
  if {$slew > $limit} {
    set driver [[$net getFirstOutput] getInst]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]] ||
        [$driver getPlacementStatus] ne "PLACED"} {
      error "eco: $name reaches $slew ps, but its driver is not a buffer that can be moved"
    }
    dict set over $name $slew
    puts [format "eco: %s reaches %.1f ps over its loads, driven by %s" $name $slew [$driver getName]]
  }
}

if {![dict size $over]} {
  puts [format "eco: no clock net over %.1f ps, database unchanged" $limit]
  file copy -force build/route/drc.rpt build/eco/drc.rpt
  write_db build/eco/gse.odb
  write_def build/eco/gse.def
  exit
}

# Driver moves
# Each driver moves to the mean place of its loads, which shortens the longest wire from it. Its input
# wire grows instead, but that is driven from higher in the tree and sees a lighter load. Only the
# moved drivers are legalized, every other cell stays where it is.
set_routing_layers -signal $signal_layers -clock [join $grade1_clock_trunk_layers -]
set_global_routing_layer_adjustment $signal_layers $global_route_adjustment
remove_fillers
global_route -start_incremental

set moved {}
set changed_nets {}
dict for {name slew} $over {
  set net [$block findNet $name]
  set driver [[$net getFirstOutput] getInst]
  set sum_x 0
  set sum_y 0
  set loads 0
  foreach term [$net getITerms] {
    if {[$term getIoType] ne "INPUT"} continue
    lassign [$term getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
    incr loads
  }
  lassign [$driver getLocation] old_x old_y
  set master [$driver getMaster]
  set x [expr {$sum_x / $loads - [$master getWidth] / 2}]
  set y [expr {$sum_y / $loads - [$master getHeight] / 2}]
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
  lappend moved $driver
  lappend changed_nets $net [[$driver findITerm A] getNet]
  puts [format "eco: %s from (%.2f, %.2f) toward (%.2f, %.2f) um" [$driver getName] \
    [expr {$old_x / 1000.0}] [expr {$old_y / 1000.0}] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

set held {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $moved $inst] >= 0} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
foreach driver $moved {
  lassign [$driver getLocation] x y
  puts [format "eco: %s placed at (%.2f, %.2f) um" [$driver getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
check_placement -verbose

# Routes of the changed nets
# Each keeps the layers of its level.
set trunk_nets {}
set leaf_nets {}
foreach net [lsort -unique $changed_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[dict get $levels [$net getName]] eq "trunk"} {
    lappend trunk_nets $net
  } else {
    lappend leaf_nets $net
  }
}
layout_hook clock_layers $trunk_nets [join $grade1_clock_trunk_layers -] $leaf_nets $clock_leaf_layers
global_route -end_incremental
detailed_route -output_drc build/eco/drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
puts "eco: [check_antennas -report_file build/eco/antenna.rpt] antenna violations"

filler_placement $fill_cells
global_connect
check_placement -verbose
set markers [regexp -all -line {^violation type:} [read [open build/eco/drc.rpt]]]
puts "eco: $markers router markers"

# Slews after the repair
extract after
dict for {name slew} $over {
  set after [worst_load_slew [$block findNet $name]]
  puts [format "eco: %s %.1f ps before, %.1f ps after" $name $slew $after]
  if {$after > $limit} {
    error "eco: $name is still over the limit of $limit ps"
  }
}
set worst 0.0
set worst_net ""
dict for {name level} $levels {
  set slew [worst_load_slew [$block findNet $name]]
  if {$slew > $worst} {
    set worst $slew
    set worst_net $name
  }
}
puts [format "eco: worst clock load slew %.1f ps on %s" $worst $worst_net]
# A move stretches the wire into its driver, so the net above can end over the limit instead
if {$worst > $limit} {
  error "eco: $worst_net is over the limit of $limit ps after the moves"
}

write_db build/eco/gse.odb
write_def build/eco/gse.def
