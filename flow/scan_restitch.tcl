# Scan chains stitched again along the clock tree

# The stitch at placement follows location, so neighbours in a chain often hang on different clock
# leaves, and the skew between leaves makes their shift paths miss hold. Here each domain's flops
# are ordered by a walk of its tree, so that most links join two flops of one leaf net.

source flow/scan_common.tcl
set block [ord::get_db_block]
set flops [scan_flops $block]
set first_stages [synchronizer_first_stages $block $flops $first_stage_pattern]

proc leaf_net {inst} {
  return [[$inst findITerm CLK] getNet]
}

proc parent_net {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set inst [$driver getInst]
  set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
  return [[$inst findITerm $input] getNet]
}

# Links across leaf nets, and across parent nets as well
proc crossings {pairs} {
  set leaves 0
  set parents 0
  foreach pair $pairs {
    lassign [lmap inst $pair {leaf_net $inst}] first second
    if {$first ne $second} {
      incr leaves
      if {[parent_net $first] ne [parent_net $second]} {
        incr parents
      }
    }
  }
  return [list $leaves $parents]
}

proc chain_links {chain} {
  set pairs {}
  foreach first [lrange $chain 0 end-1] second [lrange $chain 1 end] {
    lappend pairs [list $first $second]
  }
  return $pairs
}

# Links of the chains as stitched at placement
set old_links {}
dict for {domain insts} $flops {
  foreach inst $insts {
    set previous [flop_behind [[$inst findITerm SI] getNet]]
    if {$previous ne ""} {
      lappend old_links [list $previous $inst]
    }
  }
}
lassign [crossings $old_links] old_leaves old_parents

# Tree walk
# Depth first from the clock port, through buffers and through clock gates by GCLK. A net's own
# flops come first, each the nearest to the last one taken, and then its children, the nearest first.
proc take_nearest {itemsName} {
  upvar $itemsName items
  lassign $::walk_at x y
  set best 0
  set shortest inf
  set index 0
  foreach item $items {
    lassign [[lindex $item 0] getLocation] item_x item_y
    set distance [expr {abs($item_x - $x) + abs($item_y - $y)}]
    if {$distance < $shortest} {
      set shortest $distance
      set best $index
    }
    incr index
  }
  set item [lindex $items $best]
  set items [lreplace $items $best $best]
  return $item
}

proc tree_walk {net} {
  set leaf_flops {}
  set children {}
  foreach term [$net getITerms] {
    if {[$term getIoType] ne "INPUT"} continue
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    set pin [[$term getMTerm] getName]
    if {[string match SDFH* $master]} {
      if {$pin eq "CLK" && ![string match ${::spare_prefix}* [$inst getName]]} {
        lappend leaf_flops [list $inst]
      }
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      lappend children [list $inst [[$inst findITerm Y] getNet]]
    } elseif {[string match ICG* $master] && $pin eq "CLK"} {
      lappend children [list $inst [[$inst findITerm GCLK] getNet]]
    }
  }
  while {[llength $leaf_flops]} {
    set inst [lindex [take_nearest leaf_flops] 0]
    lappend ::walk_order $inst
    set ::walk_at [$inst getLocation]
  }
  while {[llength $children]} {
    set child [lindex [take_nearest children] 1]
    if {$child ne "NULL"} {
      tree_walk $child
    }
  }
}

proc pin_point {block name} {
  lassign [[$block findBTerm $name] getFirstPinLocation] found x y
  return [list $x $y]
}

proc distance {first second} {
  lassign $first x0 y0
  lassign $second x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# Chains of each domain
# The walk is cut into chains of equal length. Chains go to the port pairs in the order of their
# mean x, and each runs the way round that keeps its wires to the two ports shorter.
set chains [dict create]
set first_index 0
foreach domain {core_clk ring_clk} count [list $core_chains $ring_chains] {
  set walk_order {}
  set walk_at [pin_point $block $domain]
  tree_walk [[$block findBTerm $domain] getNet]
  set insts [dict get $flops $domain]
  if {[llength $walk_order] != [llength $insts] || [llength [lsort -unique $walk_order]] != [llength $insts]} {
    error "scan restitch: the walk of $domain reaches [llength $walk_order] of [llength $insts] scan flops"
  }

  set total [llength $walk_order]
  set segments {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set segment [lrange $walk_order [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
    set mean_x 0.0
    foreach inst $segment {
      set mean_x [expr {$mean_x + [lindex [$inst getLocation] 0] / double([llength $segment])}]
    }
    lappend segments [list $mean_x $segment]
  }
  set indices {}
  for {set index $first_index} {$index < $first_index + $count} {incr index} {
    lappend indices [list [lindex [pin_point $block "scan_in\[$index\]"] 0] $index]
  }
  foreach segment [lsort -real -index 0 $segments] port [lsort -integer -index 0 $indices] {
    set index [lindex $port 1]
    set chain [lindex $segment 1]
    set scan_in [pin_point $block "scan_in\[$index\]"]
    set scan_out [pin_point $block "scan_out\[$index\]"]
    set head [[lindex $chain 0] getLocation]
    set tail [[lindex $chain end] getLocation]
    if {[distance $scan_in $tail] + [distance $head $scan_out] < [distance $scan_in $head] + [distance $tail $scan_out]} {
      set chain [lreverse $chain]
    }
    dict set chains $index [list $domain [safe_end $chain $first_stages]]
  }
  incr first_index $count
}

# Old links off
# The input port's own buffer stays, and so does the output port's, whose input moves to the new end.
set cells_before [llength [$block getInsts]]
set old_nets {}
dict for {domain insts} $flops {
  foreach inst $insts {
    set term [$inst findITerm SI]
    lappend old_nets [[$term getNet] getName]
    $term disconnect
  }
}
set scan_in_nets {}
set scan_out_sinks {}
dict for {index chain} $chains {
  set net [port_net $block "scan_in\[$index\]"]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  dict set scan_in_nets $index $net

  set term [$block findBTerm "scan_out\[$index\]"]
  set driver [[$term getNet] getFirstOutput]
  if {$driver ne "NULL" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
    set term [[$driver getInst] findITerm A]
  }
  lappend old_nets [[$term getNet] getName]
  $term disconnect
  dict set scan_out_sinks $index $term
}

# Stitch
set new_links {}
dict for {index chain} [lsort -stride 2 -integer -index 0 $chains] {
  lassign $chain domain chain
  set previous [dict get $scan_in_nets $index]
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [output_net $block $inst]
  }
  [dict get $scan_out_sinks $index] connect $previous
  set links [chain_links $chain]
  lappend new_links {*}$links
  puts [format "scan restitch: chain %2d  %-8s %5d flops  %3d leaves crossed  ends on %s" $index $domain \
    [llength $chain] [lindex [crossings $links] 0] [[lindex $chain end] getName]]
}

# Buffers left on the old links
foreach name [lsort -unique $old_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    remove_dead $net
  }
}
set scan_count [llength [concat {*}[dict values [scan_flops $block]]]]
if {$scan_count != [llength [concat {*}[dict values $flops]]]} {
  error "scan restitch: $scan_count scan flops left of [llength [concat {*}[dict values $flops]]]"
}
lassign [crossings $new_links] new_leaves new_parents
puts "scan restitch: [expr {$cells_before - [llength [$block getInsts]]}] buffers and inverters of the old links removed"
puts "scan restitch: links across leaf nets $old_leaves before, $new_leaves after; across parent nets $old_parents before, $new_parents after"
