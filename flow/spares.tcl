# Spare cell groups, added after global placement for the detailed placer to legalize

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}
proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}
proc overlaps {a b} {
  return [expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}]
}
proc grown {box margin} {
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

# Bank columns and rows
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $bank_master_name} continue
  set box [$inst getBBox]
  dict set columns [$box xMin] [list [um [$box xMin]] [um [$box xMax]]]
  if {[$inst getOrient] in {R0 MY}} {
    set bank_y0 [um [$box yMin]]
    set gap_y0 [um [$box yMax]]
  } else {
    set gap_y1 [um [$box yMin]]
    set bank_y1 [um [$box yMax]]
  }
}
set columns [lmap key [lsort -integer [dict keys $columns]] {dict get $columns $key}]
set gap_y [expr {($gap_y0 + $gap_y1) / 2.0}]
set core [$block getCoreArea]
lassign [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {um $value}] core_x0 core_y0 core_x1 core_y1
set die [$block getDieArea]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]

# Standard-cell regions
# The east region is cut at the gap's middle, so that the ring node along the north edge has spares of
# its own apart from the ghost checker's. A strip of rows above or below the banks, where the floorplan
# made one, is a region across the whole width. The regions west of the columns are those that the
# floorplan sized.
set north_strip [expr {$core_y1 - $bank_y1 >= $min_strip_height}]
set south_strip [expr {$bank_y0 - $core_y0 >= $min_strip_height}]
set region_y0 [expr {$south_strip ? $bank_y0 : $core_y0}]
set region_y1 [expr {$north_strip ? $bank_y1 : $core_y1}]
set regions [dict create]
set x0 $core_x0
foreach region [dict keys $reference_widths] column $columns {
  dict set regions $region [list $x0 $region_y0 [lindex $column 0] $region_y1]
  set x0 [lindex $column 1]
}
dict set regions east [list $x0 $region_y0 $core_x1 $gap_y]
dict set regions north [list $x0 $gap_y $core_x1 $region_y1]
if {$north_strip} {
  dict set regions north_strip [list $core_x0 $bank_y1 $core_x1 $core_y1]
}
if {$south_strip} {
  dict set regions south_strip [list $core_x0 $core_y0 $core_x1 $bank_y0]
}

proc region_of {x y} {
  dict for {region box} $::regions {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return $region
    }
  }
  return ""
}

# Places without spares
# The keep-out, the row gap of each column and the hold strips beside the macro pins, as the floorplan
# made them. The clock trunk runs down from the pin to the gap, or to above the kernel memory where that
# stands at the gap, and its branch and tap buffers stand on the gap's middle line, so a spare keeps
# spare_trunk_clearance from both.
set zones {}
lappend zones [list [expr {$die_x1 - $keepout_size}] [expr {$die_y1 - $keepout_size}] $die_x1 $die_y1]
foreach column $columns {
  lappend zones [list [expr {[lindex $column 0] - $macro_halo}] $gap_y0 [expr {[lindex $column 1] + $macro_halo}] $gap_y1]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x0 [um [$box xMin]]
  set x1 [um [$box xMax]]
  if {[$inst getOrient] in {MY R180}} {
    lappend zones [list [expr {$x1 + $macro_halo}] [um [$box yMin]] [expr {$x1 + $macro_halo + $hold_strip_width}] [um [$box yMax]]]
  } else {
    lappend zones [list [expr {$x0 - $macro_halo - $hold_strip_width}] [um [$box yMin]] [expr {$x0 - $macro_halo}] [um [$box yMax]]]
  }
  if {[string match *kernel* [$inst getName]]} {
    if {[um [$box yMin]] < $gap_y && $gap_y < [um [$box yMax]]} {
      set trunk_y0 [expr {[um [$box yMax]] + $macro_halo + 1.0}]
    } else {
      set trunk_y0 $gap_y
    }
  }
}
lassign [[$block findBTerm core_clk] getFirstPinLocation] found pin_x pin_y
set pin_x [um $pin_x]
set trunk_width [um [[$db findMaster $trunk_buffer] getWidth]]
lappend zones [list [expr {$pin_x - $spare_trunk_clearance}] [expr {$trunk_y0 - $spare_trunk_clearance}] \
  [expr {$pin_x + $trunk_width + $spare_trunk_clearance}] $core_y1]
lappend zones [list $core_x0 [expr {$gap_y - $spare_trunk_clearance}] $core_x1 [expr {$gap_y + $spare_trunk_clearance}]]

# Group layout
# The cells and the tie go into two rows of about equal width, widest first.
set members {}
foreach master [concat $spare_cells [list $spare_tie]] {
  lappend members [list $master [um [[$db findMaster $master] getWidth]]]
}
set row_widths {0.0 0.0}
set layout {}
foreach item [lsort -real -decreasing -index 1 $members] {
  lassign $item master width
  set row [expr {[lindex $row_widths 0] <= [lindex $row_widths 1] ? 0 : 1}]
  lappend layout [list $master [lindex $row_widths $row] [expr {$row * $row_height}]]
  lset row_widths $row [expr {[lindex $row_widths $row] + $width}]
}
set group_width [tcl::mathfunc::max {*}$row_widths]
set group_height [expr {2 * $row_height}]

# Cells by region
# The count takes the taps, and the regions' shares leave them out, since taps follow area.
set base_cells [dict create]
foreach region [dict keys $regions] {
  dict set base_cells $region {}
}
set placed_count 0
set region_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match ${spare_prefix}* [$inst getName]]} continue
  if {[lsearch -exact $fill_cells [$master getName]] >= 0} continue
  incr placed_count
  if {[$master getName] eq $tap_cell} continue
  set box [$inst getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set region [region_of $x $y]
  if {$region ne ""} {
    dict lappend base_cells $region [list $x $y]
    incr region_count
  }
}

# Groups by region
# Each region takes its share of the groups, at least one if it holds cells, and the remainders go to
# the largest fractions.
set group_count [expr {round($spare_share * $placed_count / [llength $spare_cells])}]
set allocation [dict create]
set fractions {}
set given 0
dict for {region cells} $base_cells {
  set quota [expr {double($group_count) * [llength $cells] / $region_count}]
  set count [expr {[llength $cells] ? max(1, int($quota)) : 0}]
  dict set allocation $region $count
  incr given $count
  lappend fractions [list $region [expr {$quota - $count}]]
}
foreach item [lsort -real -decreasing -index 1 $fractions] {
  if {$given >= $group_count} break
  dict incr allocation [lindex $item 0]
  incr given
}

# Group places
# The usable cells of a region are taken in bands about as tall as a group's share of the region, west
# to east and back, and the groups go to evenly spaced cells of that order. The groups therefore follow
# the cells' density, and each stands centred on a cell, clear of the places above by spare_margin.
proc group_points {region count} {
  lassign [dict get $::regions $region] x0 y0 x1 y1
  set inside [list [expr {$x0 + $::spare_margin}] [expr {$y0 + $::spare_margin}] [expr {$x1 - $::spare_margin}] [expr {$y1 - $::spare_margin}]]
  set band [expr {sqrt(($x1 - $x0) * ($y1 - $y0) / max(1, $count))}]
  set usable {}
  foreach cell [dict get $::base_cells $region] {
    lassign $cell x y
    set box [list [expr {$x - $::group_width / 2}] [expr {$y - $::group_height / 2}] [expr {$x + $::group_width / 2}] [expr {$y + $::group_height / 2}]]
    if {[lindex $box 0] < [lindex $inside 0] || [lindex $box 1] < [lindex $inside 1] ||
        [lindex $box 2] > [lindex $inside 2] || [lindex $box 3] > [lindex $inside 3]} continue
    set clear 1
    foreach zone $::zones {
      if {[overlaps [grown $box $::spare_margin] $zone]} {
        set clear 0
        break
      }
    }
    if {!$clear} continue
    set row [expr {int(($y - $y0) / $band)}]
    lappend usable [list $row [expr {$row % 2 ? -$x : $x}] [lindex $box 0] [lindex $box 1]]
  }
  if {[llength $usable] < $count} {
    error "spares: $region has room for [llength $usable] groups, not $count"
  }
  set usable [lsort -real -index 1 $usable]
  set usable [lsort -integer -index 0 $usable]
  set points {}
  for {set index 0} {$index < $count} {incr index} {
    lappend points [lrange [lindex $usable [expr {int(($index + 0.5) * [llength $usable] / $count)}]] 2 3]
  }
  return $points
}

# Groups
# Every input of a group, the flop's clock, data, scan input and scan enable as well, hangs on the
# group's tie cell and its outputs stay open. The combinational cells, the tie and its net are kept
# from repair and the clock tree. The flop is not, since the tree builder stops on a flop it may not touch.
proc role {master} {
  return [string tolower [lindex [split $master _] 0]]
}
set kept_cells {}
set kept_nets {}
set group 0
dict for {region count} $allocation {
  foreach point [group_points $region $count] {
    lassign $point group_x group_y
    set name "${spare_prefix}[incr group]"
    set net [odb::dbNet_create $block "${name}_tie"]
    foreach item $layout {
      lassign $item master x y
      set inst [odb::dbInst_create $block [$db findMaster $master] "${name}_[role $master]"]
      $inst setLocation [dbu [expr {$group_x + $x}]] [dbu [expr {$group_y + $y}]]
      $inst setPlacementStatus PLACED
      foreach term [$inst getITerms] {
        if {$master eq $spare_tie ? [$term isOutputSignal] : [$term isInputSignal]} {
          $term connect $net
        }
      }
      if {![string match SDFH* $master]} {
        lappend kept_cells [$inst getName]
      }
    }
    lappend kept_nets [$net getName]
  }
  puts [format "spares: %-11s %3d groups for %6d cells" $region $count [llength [dict get $base_cells $region]]]
}

# Supplies, and the cells kept from repair
global_connect
set_dont_touch [get_cells $kept_cells]
set_dont_touch [get_nets $kept_nets]
puts [format "spares: %d groups of %d cells and a tie, %d spare cells for %d placed cells with taps (%.2f%%)" $group \
  [llength $spare_cells] [expr {$group * [llength $spare_cells]}] $placed_count \
  [expr {100.0 * $group * [llength $spare_cells] / $placed_count}]]
