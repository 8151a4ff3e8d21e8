# ECO 1 on the routed database of release 1.1

source flow/settings.tcl
source flow/scan_common.tcl
set_thread_count $thread_count
set out build/eco1/layout
set patch_file build/eco1/patch/patch.txt
file mkdir $out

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
read_db build/final/gse.odb
set ::scan_en_free 1
set ::clock_tree_built 1
read_sdc constraints/gse_func.sdc
source $platform/setRC.tcl
layout_hook estimates $extraction_rules
set_routing_layers -signal $signal_layers -clock [join $grade1_clock_trunk_layers -]

set barred {}
foreach cell [get_lib_cells $dont_use] {
  set name [get_name $cell]
  if {[lsearch -glob $freed $name] < 0 && [lsearch -exact $barred $name] < 0} {
    lappend barred $name
  }
}
set_dont_use $barred

set block [ord::get_db_block]
set db [ord::get_db]

# The database must hold release 1.1: its DEF must be the base's, bit for bit.
write_def $out/base.def
set want [lindex [lsearch -inline -index 1 [split [read [open eco/eco1/base.sha256]] "\n"] build/final/gse.def] 0]
set have [lindex [exec sha256sum $out/base.def] 0]
if {$have ne $want} {
  error "eco: the database is not the base of release 1.1 (DEF sha256 $have)"
}
file delete $out/base.def

# Base cells and nets as they stand
# Each base cell gets its own status back at the end. Fill is taken out for the legalizer and put
# back behind it, so it is not part of the base here.
set base_cells {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[lsearch -exact $fill_cells $master] >= 0} continue
  lappend base_cells $inst
  set base_status($inst) [list [$inst getPlacementStatus] [$inst isDoNotTouch] [[$inst getMaster] getName]]
}
set kept_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    lappend kept_nets [$net getName]
  }
}
puts "eco: base of [llength $base_cells] cells and [llength [$block getNets]] nets"

global_route -start_incremental

# Lookups by the names that synthesis writes
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

proc port_net {name} {
  set term [[ord::get_db_block] findBTerm $name]
  if {$term eq "NULL"} {
    error "eco: no port $name"
  }
  set net [$term getNet]
  # An input port drives its port buffer alone, so new loads go behind that buffer.
  if {[$term getIoType] eq "INPUT"} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] == 1} {
      set inst [[lindex $loads 0] getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm Y] getNet]
      }
    }
  }
  return $net
}

proc reference_net {reference} {
  set block [ord::get_db_block]
  switch -glob -- $reference {
    net:* {
      set name [string range $reference 4 end]
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
      return $net
    }
    port:* {
      return [port_net [string range $reference 5 end]]
    }
    pin:* {
      set split [string last : $reference]
      set name [string range $reference 4 [expr {$split - 1}]]
      set pin [string range $reference [expr {$split + 1}] end]
      set inst [find_inst $name]
      if {$inst eq "NULL"} {
        error "eco: no cell $name"
      }
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block eco1_net_[string map {[ _ ] _ . _ $ _} $name]_$pin]
        $iterm connect $net
      }
      return $net
    }
  }
  error "eco: reference $reference not read"
}

# Patch
# New registers first, so that the cones can name their outputs. A synthesized flop becomes the scan
# flop of the same drive and flavour, as the scan swap of the floorplan made them.
set patch [split [read [open $patch_file]] "\n"]
set new_cells {}
set new_flops {}
foreach line $patch {
  if {[lindex $line 0] ne "flop"} continue
  lassign $line - name master
  regsub {^DFFHQNx(\d)_} $master {SDFHx\1_} scan_master
  set inst [odb::dbInst_create $block [$db findMaster $scan_master] $name]
  lappend new_cells $inst
  set is_new($inst) 1
  lappend new_flops [list $inst [lrange $line 3 end]]
}

set endpoints {}
set current ""
foreach line $patch {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  switch -- [lindex $line 0] {
    endpoint {
      lappend endpoints [lrange $line 1 2]
    }
    cell {
      lassign $line - name master
      set current [odb::dbInst_create $block [$db findMaster $master] $name]
      lappend new_cells $current
      set is_new($current) 1
    }
    flop {}
    default {
      lassign $line pin reference
      [$current findITerm $pin] connect [reference_net $reference]
    }
  }
}

# Endpoints move onto the new cones, and the old cones' nets are kept for the sweep
set old_nets {}
set lost_load {}
foreach endpoint $endpoints {
  lassign $endpoint target reference
  set net [reference_net $reference]
  if {[string match port:* $target]} {
    set term [$block findBTerm [string range $target 5 end]]
    set driver [[$term getNet] getFirstOutput]
    set iterm [[$driver getInst] findITerm A]
  } else {
    set split [string last : $target]
    set inst [find_inst [string range $target 4 [expr {$split - 1}]]]
    set iterm [$inst findITerm [string range $target [expr {$split + 1}] end]]
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend old_nets $old
    lappend lost_load [$old getName]
  }
  $iterm connect $net
}

# Sweep of the cells that drive nothing now
# Registers, gates, macros and the physical cells stay, whatever they drive.
set removed_cells {}
set removed_nets {}
set destroyed [dict create]
while {[llength $old_nets]} {
  set net [lindex $old_nets 0]
  set old_nets [lrange $old_nets 1 end]
  if {[dict exists $destroyed $net]} continue
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads || [llength [$net getBTerms]]} continue
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {[info exists is_new($inst)]} continue
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDFH|DFF|ICG|fakeram|TAP|FILLER|DECAP)} $master]} continue
    set inputs {}
    set outputs {}
    set dead 1
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set pin_net [$iterm getNet]
      if {$pin_net eq "NULL"} continue
      if {[$iterm isOutputSignal] && $pin_net ne $net} {
        foreach load [$pin_net getITerms] {
          if {[$load isInputSignal]} {
            set dead 0
          }
        }
        if {[llength [$pin_net getBTerms]]} {
          set dead 0
        }
        lappend outputs $pin_net
      } elseif {[$iterm isInputSignal]} {
        lappend inputs $pin_net
      }
    }
    if {!$dead} continue
    lappend removed_cells [$inst getName]
    dict set destroyed $inst 1
    odb::dbInst_destroy $inst
    lappend lost_load {*}[lmap input $inputs {$input getName}]
    lappend old_nets {*}$inputs {*}$outputs
  }
  lappend removed_nets [$net getName]
  dict set destroyed $net 1
  odb::dbNet_destroy $net
}
set base_cells [lmap inst $base_cells {expr {[dict exists $destroyed $inst] ? [continue] : $inst}}]

# Nets that lost a load to the patch or the sweep but still drive other logic keep their driver,
# and their wires are routed again.
set surviving_nets {}
foreach name [lsort -unique $lost_load] {
  if {[lsearch -exact $removed_nets $name] < 0} {
    lappend surviving_nets $name
  }
}
puts "eco: [llength $new_cells] cells added, [llength $removed_cells] base cells and [llength $removed_nets] nets removed"
write_db $out/1_patch.odb

# First places of the new cells
# A new cell starts at the mean of the drivers of its inputs and the loads of its outputs. Where
# those are new cells too, their places follow over a few rounds.
proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc neighbours {inst} {
  set result {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND CLOCK}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[$iterm isInputSignal]} {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        lappend result [$driver getInst]
      }
    } else {
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lappend result [$load getInst]
        }
      }
    }
  }
  return $result
}

foreach inst $new_cells {
  set placed($inst) 0
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
for {set round 0} {$round < 8} {incr round} {
  foreach inst $new_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach other [neighbours $inst] {
      if {[info exists placed($other)] && !$placed($other)} continue
      lassign [centre_of $other] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    if {$count == 0} continue
    set x [expr {$sum_x / $count / $site_width * $site_width}]
    set y [expr {$sum_y / $count / $row_height * $row_height}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set placed($inst) 1
  }
}
foreach inst $new_cells {
  if {!$placed($inst)} {
    error "eco: [$inst getName] has no placed neighbour"
  }
}

# Legalization with the base locked
# Every base cell is LOCKED and dont_touch, and so is every base net that the patch does not touch,
# so the legalizer moves only new cells and repair buffers and sizes only new cells and nets.
proc touched_nets {cells} {
  set nets [dict create]
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] 1
      }
    }
  }
  return $nets
}
set touched [touched_nets $new_cells]
foreach name $surviving_nets {
  dict set touched $name 1
}
foreach inst $base_cells {
  $inst setPlacementStatus LOCKED
  $inst setDoNotTouch 1
}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $touched [$net getName]]} {
    $net setDoNotTouch 1
  }
}
set fill_before [llength [lmap inst [$block getInsts] {expr {[lsearch -exact $fill_cells [[$inst getMaster] getName]] >= 0 ? 1 : [continue]}}]]
remove_fillers
detailed_placement
check_placement -verbose

# Clock, scan enable and chain of each new flop
# A new flop takes the clock leaf nearest its legal place among the base registers on the same
# clock and enable, so it hangs on the nearest copy of the gate of its enable, and their scan enable
# net. It joins one of the shortest chains of its clock domain, behind the nearest flop of those
# chains, so the chains stay as even as the stitch left them.
proc gate_behind {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc distance {a b} {
  lassign [centre_of $a] ax ay
  lassign [centre_of $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc next_flop {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$load getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[regexp {^(BUF|INV|HB)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}

proc scan_chains {block} {
  set chains {}
  for {set index 0} {[set port [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {incr index} {
    set chain {}
    set flop [next_flop [$port getNet]]
    while {$flop ne ""} {
      lappend chain $flop
      set flop [next_flop [[$flop findITerm QN] getNet]]
    }
    lappend chains $chain
  }
  return $chains
}

set flop_report {}
set chains [scan_chains $block]
foreach entry $new_flops {
  lassign $entry flop partners
  set nearest ""
  foreach name $partners {
    set partner [find_inst $name]
    set leaf [[[$partner findITerm CLK] getNet] getFirstOutput]
    if {$leaf eq "NULL"} continue
    set leaf_distance [distance $flop [$leaf getInst]]
    if {$nearest eq "" || $leaf_distance < $nearest_distance} {
      set nearest $partner
      set nearest_distance $leaf_distance
    }
  }
  if {$nearest eq ""} {
    error "eco: no base register shares the clock and enable of [$flop getName]"
  }
  set clock_net [[$nearest findITerm CLK] getNet]
  set scan_enable_net [[$nearest findITerm SE] getNet]
  $clock_net setDoNotTouch 0
  $scan_enable_net setDoNotTouch 0
  [$flop findITerm CLK] connect $clock_net
  [$flop findITerm SE] connect $scan_enable_net
  set gate [gate_behind $clock_net]

  set domain [clock_source $clock_net]
  set domain_chains [lmap chain $chains {
    expr {[clock_source [[[lindex $chain 0] findITerm CLK] getNet]] eq $domain ? $chain : [continue]}
  }]
  set shortest [tcl::mathfunc::min {*}[lmap chain $domain_chains {llength $chain}]]
  set previous ""
  foreach chain $domain_chains {
    if {[llength $chain] != $shortest} continue
    # The last flop of a chain drives the scan output, so it has no successor to go before.
    foreach other [lrange $chain 0 end-1] {
      if {$previous eq "" || [distance $flop $other] < [distance $flop $previous]} {
        set previous $other
        set successor [lindex $chain [expr {[lsearch -exact $chain $other] + 1}]]
      }
    }
  }
  if {$previous eq ""} {
    error "eco: no chain of $domain to join for [$flop getName]"
  }
  set scan_input [$successor findITerm SI]
  set scan_net [$scan_input getNet]
  $scan_net setDoNotTouch 0
  # The successor keeps its place and size, and only its scan input moves to the new flop.
  $successor setDoNotTouch 0
  $scan_input disconnect
  [$flop findITerm SI] connect $scan_net
  $scan_input connect [[$flop findITerm QN] getNet]
  $successor setDoNotTouch 1
  foreach net [list $clock_net $scan_enable_net $scan_net [[$flop findITerm QN] getNet]] {
    dict set touched [$net getName] 1
  }
  lappend flop_report [list [$flop getName] [$clock_net getName] [expr {$gate eq "" ? "-" : [$gate getName]}] \
    [$nearest getName] [$previous getName] [$successor getName] $shortest]
  puts "eco: [$flop getName] on [$clock_net getName] of gate [lindex $flop_report end 2], in a chain of $shortest flops behind [$previous getName]"
}
write_db $out/2_place.odb

# Global route of the changed nets
# The wires of every net whose pins changed are destroyed, so that the router lays them anew.
proc destroy_wires {names} {
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
destroy_wires [dict keys $touched]
global_route -end_incremental -congestion_report_file $out/congestion.rpt

# Repair of the touched paths
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set before [llength [$block getInsts]]
set new_names [lmap inst $new_cells {$inst getName}]
global_route -start_incremental
# Repair works on global-route estimates, and in the first ECO run two pins behind a full adder came
# out 3.6% over the slew limit once extracted, so it aims 10% inside the limit.
repair_design -slew_margin 10
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
# Repair may take out buffers of the patch, so the new cells are looked up again by name.
set new_cells [lmap name $new_names {expr {[set inst [$block findInst $name]] eq "NULL" ? [continue] : $inst}}]
set repair_cells {}
foreach inst [$block getInsts] {
  if {![info exists base_status($inst)] && ![info exists is_new($inst)]
      && [lsearch -exact $fill_cells [[$inst getMaster] getName]] < 0} {
    lappend repair_cells $inst
  }
}
set touched [dict merge $touched [touched_nets $repair_cells]]
destroy_wires [dict keys [touched_nets $repair_cells]]
global_route -end_incremental -congestion_report_file $out/congestion_repaired.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
puts [format "eco: global route setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, %d repair cells" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] [llength $repair_cells]]
write_db $out/3_repair.odb

# Detailed route
detailed_route -output_drc $out/drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
puts "eco: [check_antennas -report_file $out/antenna.rpt] antenna violations"
set markers [regexp -all -line {^violation type:} [read [open $out/drc.rpt]]]
puts "eco: $markers router markers"
write_db $out/4_route.odb

# Fill, and the base cells' own status back
filler_placement $fill_cells
global_connect
foreach inst $base_cells {
  lassign $base_status($inst) status dont_touch
  $inst setPlacementStatus $status
  $inst setDoNotTouch $dont_touch
}
foreach net [$block getNets] {
  $net setDoNotTouch [expr {[lsearch -exact $kept_nets [$net getName]] >= 0}]
}
check_placement -verbose
write_db $out/5_fill.odb

# Views
file mkdir build/eco1/final
write_db build/eco1/final/gse.odb
write_def build/eco1/final/gse.def
write_verilog -remove_cells [concat $fill_cells [list $tap_cell]] build/eco1/final/gse.v

# Report
# Sites are the 10 um windows that hold new cells, with their counts.
set resized {}
foreach inst $base_cells {
  if {[[$inst getMaster] getName] ne [lindex $base_status($inst) 2]} {
    lappend resized "[$inst getName] [lindex $base_status($inst) 2] [[$inst getMaster] getName]"
  }
}
set window 10000
set sites [dict create]
foreach inst [concat $new_cells $repair_cells] {
  lassign [centre_of $inst] x y
  dict incr sites "[expr {$x / $window * 10}] [expr {$y / $window * 10}]"
}
set fill_after [llength [lmap inst [$block getInsts] {expr {[lsearch -exact $fill_cells [[$inst getMaster] getName]] >= 0 ? 1 : [continue]}}]]
set report [open build/eco1/final/eco_report.txt w]
puts $report "ECO 1 on the routed database of release 1.1, written by eco/eco1/eco.tcl"
puts $report ""
puts $report "cells added: [expr {[llength $new_cells] + [llength $repair_cells]}] ([llength $new_cells] from the patch, [llength $repair_cells] by repair, [expr {[llength $new_names] - [llength $new_cells]}] patch cells taken out by repair)"
puts $report "base cells removed: [llength $removed_cells]"
puts $report "base cells resized: [llength $resized]"
puts $report "nets rerouted: [dict size $touched]"
puts $report "nets removed: [llength $removed_nets]"
puts $report "fill cells: $fill_before before, $fill_after after"
puts $report "router markers: $markers"
puts $report ""
puts $report "new flops: name, clock net, gate, register of the nearest leaf, chain predecessor, chain successor, chain length before"
foreach entry $flop_report {
  puts $report "  [join $entry {  }]"
}
puts $report ""
puts $report "sites: window of 10 um (x y, um), new cells"
foreach site [lsort -integer -index 1 [lsort -integer -index 0 [dict keys $sites]]] {
  puts $report "  $site [dict get $sites $site]"
}
foreach {title names} [list "cells added" [lmap inst [concat $new_cells $repair_cells] {$inst getName}] \
                           "base cells removed" $removed_cells "base cells resized" $resized \
                           "nets rerouted" [dict keys $touched]] {
  puts $report ""
  puts $report "$title:"
  foreach name [lsort $names] {
    puts $report "  $name"
  }
}
close $report
puts "eco: wrote build/eco1/final, [llength $new_cells] patch cells, [llength $repair_cells] repair cells, [llength $removed_cells] removed, [llength $resized] resized, [dict size $touched] nets rerouted"
