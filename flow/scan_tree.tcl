# scan_en tree, rebuilt as a balanced tree of a few levels

# Electrical repair at placement grew the tree as chains of buffers. Here every scan enable is
# taken off it and the loads are split in halves by location, level by level, with one buffer
# for each group at its centre.

set block [ord::get_db_block]
set scan_port_net [[$block findBTerm scan_en] getNet]

proc scan_tree_report {stage} {
  set nets [list [list [[[ord::get_db_block] findBTerm scan_en] getNet] 0]]
  set buffers 0
  set depth 0
  set shallowest 1000
  set enables 0
  set widest 0
  while {[llength $nets]} {
    lassign [lindex $nets 0] net level
    set nets [lrange $nets 1 end]
    set widest [expr {max($widest, [llength [$net getITerms]] - 1)}]
    set depth [expr {max($depth, $level)}]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        incr buffers
        lappend nets [list [[$inst findITerm Y] getNet] [expr {$level + 1}]]
      } else {
        incr enables
        set shallowest [expr {min($shallowest, $level)}]
      }
    }
  }
  puts "$stage: scan_en reaches $enables scan enables through $buffers buffers, $shallowest to $depth levels, at most $widest loads a net"
}

# Loads and the old buffers
# Repair left a few inverter pairs in the tree, so each load's polarity is followed to make sure it is true.
set scan_loads {}
set old_buffers {}
set nets [list [list $scan_port_net 0]]
while {[llength $nets]} {
  lassign [lindex $nets 0] net inverted
  set nets [lrange $nets 1 end]
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[string match ${::spare_prefix}* [$inst getName]]} {
      error "scan tree: the spare [$inst getName] is on scan_en, not on its tie"
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      lappend old_buffers $inst
      lappend nets [list [[$inst findITerm Y] getNet] [expr {[string match INV* $master] ? !$inverted : $inverted}]]
    } elseif {$inverted} {
      error "scan tree: [$inst getName] takes scan_en inverted"
    } else {
      lappend scan_loads $term
    }
  }
}
foreach inst $old_buffers {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
foreach term $scan_loads {
  $term disconnect
}

proc load_point {term} {
  lassign [$term getAvgXY] found x y
  if {!$found} {
    lassign [[$term getInst] getLocation] x y
  }
  return [list $x $y]
}

# Halves by the longer side of the group's extent, as many times as asked
proc split_loads {located times} {
  if {$times == 0} {
    return [list $located]
  }
  set xs [lmap item $located {lindex $item 0}]
  set ys [lmap item $located {lindex $item 1}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide >= $tall ? 0 : 1}] $located]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] [expr {$times - 1}]] \
    [split_loads [lrange $sorted $half end] [expr {$times - 1}]]]
}

proc build_level {located level parent} {
  if {$level == [llength $::scan_tree_splits]} {
    foreach item $located {
      [lindex $item 2] connect $parent
    }
    return
  }
  set master [$::db findMaster [lindex $::scan_tree_buffers $level]]
  foreach group [split_loads $located [lindex $::scan_tree_splits $level]] {
    if {![llength $group]} continue
    set x [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]))}]
    set name "scan_en_tree_${level}_[incr ::scan_tree_count]"
    set inst [odb::dbInst_create $::block $master "${name}_buffer"]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $::block $name]
    [$inst findITerm A] connect $parent
    [$inst findITerm Y] connect $net
    lappend ::scan_tree_cells $inst
    if {$level in $::scan_tree_held_levels} {
      lappend ::scan_tree_held $net
    }
    build_level $group [expr {$level + 1}] $net
  }
}

# The port's own buffer stands at the pin, and the tree's root at the middle of the loads.
set scan_tree_count 0
set scan_tree_cells {}
set scan_tree_held {}
set master [$db findMaster [lindex $scan_tree_buffers 0]]
lassign [[$block findBTerm scan_en] getFirstPinLocation] found pin_x pin_y
set port_buffer [odb::dbInst_create $block $master scan_en_tree_port_buffer]
$port_buffer setLocation [expr {$pin_x - [$master getWidth] / 2}] [expr {$pin_y - [$master getHeight]}]
$port_buffer setPlacementStatus PLACED
set port_net [odb::dbNet_create $block scan_en_tree_port]
[$port_buffer findITerm A] connect $scan_port_net
[$port_buffer findITerm Y] connect $port_net
lappend scan_tree_cells $port_buffer
build_level [lmap term $scan_loads {concat [load_point $term] [list $term]}] 0 $port_net

# Repair keeps the tree's cells and the nets above the leaves as they are. It may buffer the net
# from the port buffer to the root, and the leaf nets, whose groups can straddle a macro.
set_dont_touch [lmap inst $scan_tree_cells {get_cells [$inst getName]}]
set_dont_touch [lmap net $scan_tree_held {get_nets [$net getName]}]
puts "scan tree: [llength $old_buffers] buffers removed, [llength $scan_tree_cells] placed for [llength $scan_loads] scan enables"
