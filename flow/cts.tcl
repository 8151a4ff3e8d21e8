# Clock tree

source flow/settings.tcl
set_thread_count $thread_count
file mkdir build/cts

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
read_db build/place/gse.odb
set ::scan_en_free 1
read_sdc constraints/gse_func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_estimate_layer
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

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}
proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

proc add_cell {name master x y} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc add_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  return $net
}

# A buffer driving a net of its own, which takes the buffer's name
proc add_buffer {name master x y input} {
  set buffer [add_cell $name $master $x $y]
  set net [add_net [regsub ^clkbuf_ $name clknet_]]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  return $buffer
}

proc term_location {term} {
  lassign [$term getAvgXY] found x y
  if {!$found} {
    lassign [[$term getInst] getLocation] x y
  }
  return [list [um $x] [um $y]]
}

# Register clock pins below a net, through buffers and, if asked, clock gates
proc registers_below {net through_gates} {
  set found {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal] && ![$term isClocked]} continue
    if {[$term getIoType] ne "INPUT"} continue
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      lappend found {*}[registers_below [[$inst findITerm Y] getNet] $through_gates]
    } elseif {[string match ICG* $master]} {
      if {$through_gates && [[$term getMTerm] getName] eq "CLK"} {
        lappend found {*}[registers_below [[$inst findITerm GCLK] getNet] $through_gates]
      }
    } elseif {[$term isClocked]} {
      lappend found $term
    }
  }
  return $found
}

proc mean_arrival {terms} {
  set total 0.0
  foreach term $terms {
    set total [expr {$total + [get_property [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"] arrival_max_rise]}]
  }
  return [expr {$total / max(1, [llength $terms])}]
}

# Regions from the bank columns
# Columns are numbered west to east. The gap is the strip between the bottom and top bank rows.
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $bank_master_name} continue
  set box [$inst getBBox]
  dict set columns [$box xMin] [list [um [$box xMin]] [um [$box xMax]]]
  if {[$inst getOrient] in {R0 MY}} {
    set gap_y0 [um [$box yMax]]
  } else {
    set gap_y1 [um [$box yMin]]
  }
}
set columns [lmap key [lsort -integer [dict keys $columns]] {dict get $columns $key}]
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set gap_y [expr {($gap_y0 + $gap_y1) / 2.0}]
set middles [lmap column $columns {expr {([lindex $column 0] + [lindex $column 1]) / 2.0}}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *kernel* [$inst getName]]} {
    set kernel [$inst getBBox]
  }
}
# The scan_en tree sets pin_x for its own port, so the clock pin's place has a name of its own.
lassign [[$block findBTerm core_clk] getFirstPinLocation] found clock_x
set clock_x [um $clock_x]

# Tap of each region
# The design's own file gives each tap's place, the east bound of the sinks that it takes and its
# branch, and the tap at which each branch buffer stands.
source flow/clock_taps.tcl
proc region_of {x} {
  dict for {region tap} $::taps {
    if {$x < [lindex $tap 1]} {
      return $region
    }
  }
  return $region
}

# SRAM clock pins off the tree
# The tree builder would give the macros a tree of their own, clocked well before the registers.
# Each macro is hung on the register tree once that is built.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set term [$inst findITerm clk]
  dict set macro_clocks [$inst getName] [[$term getNet] getName]
  $term disconnect
}

# Clock gates by region
# A gate is copied into every other region that holds some of its loads, so that the trees of the
# regions stay apart below the taps. The copies share the clock, the enable and the test enable.
# Synthesis hangs gates of its own on the units' gates, so the gates are taken level by level,
# innermost first. The copies of an inner gate then hang on the outer gate's net, and the outer
# gate's copies take them over by the region that they serve.
set core_clock [[$block findBTerm core_clk] getNet]
set ring_clock [[$block findBTerm ring_clk] getNet]

proc gates_on {net} {
  set gates {}
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[string match ICG* [[$inst getMaster] getName]] && [[$term getMTerm] getName] eq "CLK"} {
      lappend gates $inst
    }
  }
  return $gates
}

# Gates of each clock, level by level from the port
set gate_levels [dict create]
set gate_count 0
foreach clock [list $core_clock $ring_clock] {
  set level [gates_on $clock]
  while {[llength $level]} {
    dict lappend gate_levels [$clock getName] $level
    incr gate_count [llength $level]
    set level [concat {*}[lmap gate $level {gates_on [[$gate findITerm GCLK] getNet]}]]
  }
}
set all_gates [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] ICG*]]
if {$gate_count != $all_gates} {
  error "cts: [expr {$all_gates - $gate_count}] of $all_gates clock gates are not below a clock port through gates"
}
set outer_count [llength [concat [gates_on $core_clock] [gates_on $ring_clock]]]

proc copy_by_region {gate} {
  set output [$gate findITerm GCLK]
  set net [$output getNet]
  set by_region [dict create]
  foreach load [$net getITerms] {
    if {$load eq $output} continue
    set name [[$load getInst] getName]
    if {[dict exists $::gate_region $name]} {
      dict lappend by_region [dict get $::gate_region $name] $load
    } else {
      dict lappend by_region [region_of [lindex [term_location $load] 0]] $load
    }
  }
  set kept [region_of [lindex [term_location [$gate findITerm CLK]] 0]]
  if {![dict exists $by_region $kept]} {
    set kept [lindex [dict keys $by_region] 0]
  }
  dict set ::gate_region [$gate getName] $kept
  set nets [list $net]
  dict for {region loads} $by_region {
    if {$region eq $kept} continue
    set x 0.0
    set y 0.0
    foreach load $loads {
      lassign [term_location $load] load_x load_y
      set x [expr {$x + $load_x / [llength $loads]}]
      set y [expr {$y + $load_y / [llength $loads]}]
    }
    set copy [add_cell "[$gate getName]_$region" [[$gate getMaster] getName] $x $y]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set copy_net [add_net "[$net getName]_$region"]
    [$copy findITerm GCLK] connect $copy_net
    foreach load $loads {
      $load disconnect
      $load connect $copy_net
    }
    dict set ::gate_region [$copy getName] $region
    lappend nets $copy_net
    lappend ::gate_copies $copy
  }
  return $nets
}

# The ring clock has one tree without taps, so its gates stay single.
set gate_region [dict create]
set gate_copies {}
set gated_levels {}
set depths [tcl::mathfunc::max {*}[lmap {clock levels} $gate_levels {llength $levels}]]
for {set depth [expr {$depths - 1}]} {$depth >= 0} {incr depth -1} {
  set nets {}
  foreach gate [lindex [dict get $gate_levels core_clk] $depth] {
    lappend nets {*}[copy_by_region $gate]
  }
  foreach gate [lindex [dict get $gate_levels ring_clk] $depth] {
    lappend nets [[$gate findITerm GCLK] getNet]
  }
  lappend gated_levels $nets
}
set gated_nets [concat {*}$gated_levels]
puts "cts: $gate_count clock gates, [expr {$gate_count - $outer_count}] of them behind another gate, [llength $gate_copies] copies"

# Every gate is sized to drive the root of a tree, which the synthesized x1 gate cannot do within the
# clock's slew limit. A gate that drives its registers itself is sized again below.
foreach net $gated_nets {
  [[$net getFirstOutput] getInst] swapMaster [$db findMaster $clock_gate_cell]
}

# scan_en tree
source flow/scan_tree.tcl

# core_clk trunk
# The port feeds a root buffer under it at the north edge. An M7 trunk runs south through a
# repeater to a buffer at the gap, or north of the kernel memory where that stands at the gap, and
# M6 branches run from there along the gap to the branch buffers and on to the taps. Every tap lies
# five buffers from the port before the taps are evened out.
if {[um [$kernel yMin]] < $gap_y && $gap_y < [um [$kernel yMax]]} {
  set trunk_y0 [expr {[um [$kernel yMax]] + $macro_halo + 1.0}]
} else {
  set trunk_y0 $gap_y
}
set trunk_y1 [expr {$core_y1 - 1.0}]
set trunk [dict create \
  root [list $clock_x $trunk_y1 {}] \
  repeater [list $clock_x [expr {($trunk_y0 + $trunk_y1) / 2}] root] \
  gap [list $clock_x $trunk_y0 repeater]]
dict for {branch region} $branches {
  dict set trunk branch_$branch [list [lindex [dict get $taps $region] 0] $gap_y gap]
}
dict for {region tap} $taps {
  dict set trunk tap_$region [list [lindex $tap 0] $gap_y branch_[lindex $tap 2]]
}
set sinks [lmap term [$core_clock getITerms] {set term}]
foreach term $sinks {
  $term disconnect
}
set trunk_cells {}
set trunk_nets {}
dict for {name level} $trunk {
  lassign $level x y parent
  # A buffer is named apart from its output net, since a netlist keeps both in one scope
  set inst [add_cell "core_clk_${name}_buffer" [expr {[string match tap_* $name] ? $tap_buffer : $trunk_buffer}] $x $y]
  set net [add_net "core_clk_$name"]
  [$inst findITerm Y] connect $net
  [$inst findITerm A] connect [expr {$parent eq "" ? $core_clock : [$block findNet "core_clk_$parent"]}]
  lappend trunk_cells $inst
  if {![string match tap_* $name]} {
    lappend trunk_nets $net
  }
}
foreach term $sinks {
  $term connect [$block findNet "core_clk_tap_[region_of [lindex [term_location $term] 0]]"]
}
set tap_nets [lmap region [dict keys $taps] {$block findNet "core_clk_tap_$region"}]

# Legal places for the new cells
detailed_placement
foreach inst $trunk_cells {
  $inst setPlacementStatus FIRM
}

# Gates that drive their registers themselves
# An inferred gate holds one enable's 8 to 16 registers. Where these lie within a cluster's span,
# the gate moves to their centre and drives them itself, at a larger size: a tree would put a
# buffer of the tap's size under each of some 500 gates, clocked whenever the gate is open.
set direct_nets {}
foreach net [concat {*}$gated_levels] {
  set loads {}
  foreach term [$net getITerms] {
    if {[$term getIoType] eq "INPUT"} {
      lappend loads $term
    }
  }
  if {[llength $loads] > $clock_cluster_size} continue
  set registers_only 1
  foreach term $loads {
    if {![$term isClocked] || [string match ICG* [[[$term getInst] getMaster] getName]]} {
      set registers_only 0
    }
  }
  if {!$registers_only} continue
  set xs [lmap term $loads {lindex [term_location $term] 0}]
  set ys [lmap term $loads {lindex [term_location $term] 1}]
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span > $clock_cluster_diameter} continue
  set gate [[$net getFirstOutput] getInst]
  $gate swapMaster [$db findMaster $direct_gate_cell]
  $gate setLocation [dbu [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$xs]] / [llength $xs]}]] \
    [dbu [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$ys]] / [llength $ys]}]]
  lappend direct_nets $net
}
set tree_levels {}
foreach nets $gated_levels {
  set level [lmap net $nets {expr {[lsearch -exact $direct_nets $net] < 0 ? $net : [continue]}}]
  if {[llength $level]} {
    lappend tree_levels $level
  }
}
detailed_placement
puts "cts: [llength $direct_nets] gates drive their registers without a tree"

# Leaf trees
# The trees behind the gates come first, so that each tap's tree counts their delay when it is balanced.
# Likewise the inner gates' trees are built a level ahead of those of the gates that they hang on.
# The builder aims at a tighter slew than the constraints' limit, which holds again once they are read.
set_max_transition -clock_path $clock_tree_slew [all_clocks]
set tree_options [list -buf_list $clock_buffers -root_buf $tap_buffer -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -apply_ndr none]
foreach nets $tree_levels {
  clock_tree_synthesis -clk_nets [lmap net $nets {$net getName}] {*}$tree_options
}
clock_tree_synthesis -clk_nets [lmap net [concat $tap_nets [list $ring_clock]] {$net getName}] {*}$tree_options

# A gate whose registers see more than direct_gate_slew gets a tree after all. Its net is short,
# so routing adds little to the estimate, and the limit is 40 ps.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set slow_nets {}
foreach net $direct_nets {
  foreach term [$net getITerms] {
    if {[$term getIoType] ne "INPUT"} continue
    set pin [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]
    if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > $direct_gate_slew} {
      lappend slow_nets $net
      break
    }
  }
}
if {[llength $slow_nets]} {
  clock_tree_synthesis -clk_nets [lmap net $slow_nets {$net getName}] {*}$tree_options
}
puts "cts: [llength $slow_nets] of them given a tree for their slew"

# Taps evened out
# Each tap's tree is balanced on its own. A tap whose registers are early on the latest tap gets as
# many buffers in front of it as the lag holds, and later rounds add one where half a buffer is still missing.
set_propagated_clock [all_clocks]
set tap_registers [dict create]
dict for {region tap} $taps {
  dict set tap_registers $region [registers_below [$block findNet "core_clk_tap_$region"] 1]
}
set delay_count 0
for {set round 1} {$round <= $tap_delay_rounds} {incr round} {
  estimate_parasitics -placement
  set arrivals [dict map {region terms} $tap_registers {mean_arrival $terms}]
  if {$round == 1} {
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  }
  puts "cts: tap arrivals [dict map {region time} $arrivals {format %.1f $time}] ps"
  set added 0
  dict for {region time} $arrivals {
    set count [expr {$round == 1 ? round(($latest - $time) / $tap_delay_step) : ($latest - $time > $tap_delay_step / 2)}]
    set tap [$block findInst "core_clk_tap_${region}_buffer"]
    for {set index 0} {$index < $count} {incr index} {
      lassign [$tap getLocation] x y
      set name "core_clk_tap_${region}_delay_[incr delay_count]"
      set delay [add_cell "${name}_buffer" $tap_buffer [um $x] [um [expr {$y + [[$tap getMaster] getHeight]}]]]
      set net [add_net $name]
      [$delay findITerm A] connect [[$tap findITerm A] getNet]
      [$tap findITerm A] disconnect
      [$tap findITerm A] connect $net
      [$delay findITerm Y] connect $net
      lappend trunk_cells $delay
      lappend trunk_nets $net
      incr added
    }
  }
  if {!$added} break
  detailed_placement
}

# SRAMs on the register tree
# Each macro gets a buffer of its own beside its clock pin, driven from the net above the leaf
# buffer whose registers lie nearest. Banks and the kernel memory run on the ungated clock, the
# detection store and target list on their unit's gate and its copies.
set leaf_nets {}
foreach root [concat $tap_nets $gated_nets] {
  set name [$root getName]
  set clock [expr {[string match core_clk_tap_* $name] ? "core_clk" : [regsub "_([join [dict keys $taps] |])\$" $name {}]}]
  foreach term [registers_below $root 0] {
    dict set leaf_nets $clock [$term getNet] 1
  }
}
set macro_buffers [dict create]
dict for {name clock} $macro_clocks {
  set term [[$block findInst $name] findITerm clk]
  lassign [term_location $term] macro_x macro_y
  set best ""
  set nearest 1e9
  foreach net [dict keys [dict get $leaf_nets $clock]] {
    foreach load [$net getITerms] {
      if {![$load isClocked]} continue
      lassign [term_location $load] x y
      set distance [expr {abs($x - $macro_x) + abs($y - $macro_y)}]
      if {$distance < $nearest} {
        set nearest $distance
        set best $net
      }
    }
  }
  set leaf_buffer [[$best getFirstOutput] getInst]
  set parent [[$leaf_buffer findITerm A] getNet]
  set buffer [add_buffer "clkbuf_macro_[dict size $macro_buffers]" $macro_clock_buffer $macro_x $macro_y $parent]
  $term connect [[$buffer findITerm Y] getNet]
  dict set macro_buffers $name $buffer
  puts [format "cts: %s beside %s, whose registers lie %.1f um away" $name [$leaf_buffer getName] $nearest]
}

# Macro clocks ahead of their registers
# Every SRAM input needs 55 ps of hold at the fast corner (50 ps and the typical view's derate),
# which the registers beside it miss by some 40 ps when both share a clock arrival. Each macro's
# buffer therefore moves up its branch, a level at a time, until the macro's clock leads the earliest
# clock of the registers that launch into it by macro_clock_lead at that corner. The lead comes
# out of the setup slack into the macros, which is several hundred ps, and adds to that out of them.
# A branch ends at its tap or gate, so a macro behind a gate stays gated.
proc clock_lead {macro} {
  set name [$macro getName]
  set inputs [lsearch -all -inline -not -glob [lmap pin [get_pins -filter "direction == input" "$name/*"] {get_full_name $pin}] */clk]
  set earliest 1e9
  foreach pin [get_fanin -to [get_pins $inputs] -startpoints_only] {
    if {[get_property $pin direction] ne "input"} continue
    set earliest [expr {min($earliest, [get_property $pin arrival_min_rise])}]
  }
  return [expr {$earliest - [get_property [get_pins "$name/clk"] arrival_min_rise]}]
}
set branch_roots [concat $tap_nets $gated_nets]
set macro_parents {}
dict for {name buffer} $macro_buffers {
  set macro [$block findInst $name]
  estimate_parasitics -placement
  set lead [clock_lead $macro]
  set levels 0
  while {$lead < $macro_clock_lead} {
    set parent [[$buffer findITerm A] getNet]
    if {[lsearch -exact $branch_roots $parent] >= 0} break
    set above [[[$parent getFirstOutput] getInst] findITerm A]
    if {$above eq "NULL" || [$above getNet] eq "NULL"} break
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [$above getNet]
    estimate_parasitics -placement
    set lead [clock_lead $macro]
    incr levels
  }
  set parent [[$buffer findITerm A] getNet]
  dict set macro_parents [$parent getName] $parent
  puts [format "cts: %s %d levels up, on %s" [$macro getName] $levels [$parent getName]]
}

# Macro feeds
# Macros far apart can climb to one net near the root of a tap's tree, and a span from there to the
# die's edge breaks the clock slew limit on any layer, so such a net is not stretched to them. The
# macro buffers on a net driven by a buffer move to a net of their own, driven by a feed buffer at
# their mean place. The feed takes its input from a second feed beside the buffer one level up,
# which takes that buffer's input. The path to each macro keeps its number of buffer levels, and its
# span is cut in two. Where the level above is not a buffer, the one feed hangs on the driver's
# input. A gate at the root of a branch keeps its macros, which lie beside it.
set feed_master [lindex $clock_buffers end]
set feeds 0
dict for {name net} $macro_parents {
  set driver [[$net getFirstOutput] getInst]
  if {![string match BUF* [[$driver getMaster] getName]]} continue
  set fed {}
  set sum_x 0.0
  set sum_y 0.0
  dict for {macro buffer} $macro_buffers {
    if {[[[$buffer findITerm A] getNet] getName] ne $name} continue
    lappend fed $buffer
    lassign [term_location [$buffer findITerm A]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x [expr {$sum_x / [llength $fed]}]
  set y [expr {$sum_y / [llength $fed]}]

  set input [[$driver findITerm A] getNet]
  set above [[$input getFirstOutput] getInst]
  if {$above ne "NULL" && [string match BUF* [[$above getMaster] getName]]} {
    lassign [term_location [$above findITerm Y]] above_x above_y
    set source [add_buffer "clkbuf_macro_feed_${feeds}_source" $feed_master $above_x $above_y \
      [[$above findITerm A] getNet]]
    set input [[$source findITerm Y] getNet]
  }
  set feed [add_buffer "clkbuf_macro_feed_$feeds" $feed_master $x $y $input]
  set feed_net [[$feed findITerm Y] getNet]
  foreach buffer $fed {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $feed_net
  }
  puts [format "cts: %s feeds the macro buffers of %s (%d) from (%.1f, %.1f)" [$feed_net getName] \
    $name [llength $fed] $x $y]
  incr feeds
}

estimate_parasitics -placement
dict for {name buffer} $macro_buffers {
  puts [format "cts: %s clocked %.1f ps ahead of its earliest register at the fast corner" \
    $name [clock_lead [$block findInst $name]]]
}
detailed_placement

foreach inst $trunk_cells {
  $inst setPlacementStatus FIRM
}
set_dont_touch [lmap inst $trunk_cells {get_cells [$inst getName]}]
set_dont_touch [lmap net $trunk_nets {get_nets [$net getName]}]

source flow/scan_restitch.tcl

# Constraints behind the tree
# Port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc constraints/gse_func.sdc
set_fast_corner_derates
estimate_parasitics -placement
report_clock_skew
report_clock_latency

# Repair behind the tree
repair_design
scan_tree_report cts
estimate_parasitics -placement
# Sizing alone behind the tree. At 1066.667 ps its buffering round added 14,687 buffers for 6 ps on
# three endpoints, and the routing stage still buffers on global routes where wires need it.
repair_timing -setup -setup_margin $setup_margin -skip_buffering
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose

# Timing at both corners
estimate_parasitics -placement
report_clock_skew
report_clock_skew -hold
report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach corner {slow fast} {
  report_checks -path_delay min -scenes $corner -format end -group_path_count 3
}
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_design_area

write_db build/cts/gse.odb
write_def build/cts/gse.def
write_verilog build/cts/gse.v
