# Floorplan

source flow/settings.tcl
set_thread_count $thread_count
file mkdir build/floorplan

# Design
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog build/synth/gse.v
link_design gse
set ::scan_en_free 1
read_sdc constraints/gse_func.sdc
source $platform/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}
proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}
proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# Cell and macro area
# Flops are counted at the size of their scan twins, since the swap follows the floorplan.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> drive flavour]} {
    set twin [$db findMaster SDFHx${drive}_$flavour]
    set area [expr {[um [$twin getWidth]] * [um [$twin getHeight]]}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# Outline
# The die is aspect_ratio wide to tall, and the core is the die less die_margin on every side:
# with W = aspect * H + (aspect - 1) * 2 * margin, W * H equals the area that gives the utilization.
foreach lib [$db getLibs] {
  if {[set site_master [$lib findSite $site]] ne "NULL"} break
}
set site_width [um [$site_master getWidth]]
set row_height [um [$site_master getHeight]]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set slope [expr {($aspect_ratio - 1.0) * 2.0 * $die_margin}]
set core_height [expr {(-$slope + sqrt($slope * $slope + 4.0 * $aspect_ratio * $core_area)) / (2.0 * $aspect_ratio)}]
set core_height [snap_up [expr {max($core_height, $min_core_height)}] $row_height]
set die_height [expr {$core_height + 2.0 * $die_margin}]
set die_width [snap_up [expr {$aspect_ratio * $die_height}] $site_width]
set core_width [expr {$die_width - 2.0 * $die_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $die_margin $die_margin [expr {$die_width - $die_margin}] [expr {$die_height - $die_margin}]]
source $platform/openRoad/make_tracks.tcl
set core_x0 $die_margin
set core_y0 $die_margin
set core_x1 [expr {$die_width - $die_margin}]
set core_y1 [expr {$die_height - $die_margin}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Columns, west to east
# The reference widths are for a core of reference_core_width. They are scaled to this one, the
# bank columns keep the bank width, and the east region takes what is left.
set bank_master [$db findMaster $bank_master_name]
set bank_width [um [$bank_master getWidth]]
set bank_height [um [$bank_master getHeight]]
set bank_columns [lsearch -all -inline $floorplan_regions column_*]
set scale [expr {($core_width - [llength $bank_columns] * $bank_width) / ($reference_core_width - [llength $bank_columns] * $bank_width)}]
set x $core_x0
foreach region $floorplan_regions {
  set left($region) [snap_up $x $site_width]
  if {[string match column_* $region]} {
    set right($region) [expr {$left($region) + $bank_width}]
  } elseif {$region eq "east"} {
    set right($region) $core_x1
  } else {
    set right($region) [expr {$left($region) + [dict get $reference_widths $region] * $scale}]
  }
  set x $right($region)
  puts [format "floorplan: %-9s x %8.3f to %8.3f, %7.3f um" $region $left($region) $right($region) \
    [expr {$right($region) - $left($region)}]]
}

# Cube banks
# The bank index is the one digit in the instance name, and every column holds two banks. Each
# pair of columns faces one channel, and banks 4k to 4k + 3 share the channel of pair k, so each
# compare pair of the search shares a channel. Bottom banks have their clock pin at the top and
# top banks at the bottom, so all clock pins meet at the gap between the rows.
set bank_count [expr {2 * [llength $bank_columns]}]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $bank_master_name} continue
  set digits [lsearch -all -inline -regexp [regexp -all -inline {\d+} [$inst getName]] "^\[0-[expr {$bank_count - 1}]\]\$"]
  if {[llength $digits] != 1 || [dict exists $banks [lindex $digits 0]]} {
    error "floorplan: no bank index in [$inst getName]"
  }
  dict set banks [lindex $digits 0] $inst
}
set indices {}
for {set index 0} {$index < $bank_count} {incr index} {
  lappend indices $index
}
if {[lsort -integer [dict keys $banks]] ne $indices} {
  error "floorplan: expected cube banks 0 to [expr {$bank_count - 1}], found [dict keys $banks]"
}

# The rows sit a bank_row_gap apart. What the core has beyond that goes to a strip of rows
# along the north edge if it is tall enough for taps, and else into the gap.
set gap_y0 [expr {$core_y0 + $bank_height}]
if {$core_height - 2 * $bank_height - $bank_row_gap >= $min_strip_height} {
  set gap_y1 [snap_up [expr {$gap_y0 + $bank_row_gap}] $row_height]
} else {
  # On a row, or placement rounds the bank up past the core's north edge
  set gap_y1 [snap_down [expr {$core_y1 - $bank_height}] $row_height]
}
# Places of the kernel memory and the pins in this design's own file
source flow/floorplan_places.tcl
dict for {index inst} $banks {
  set column [expr {2 * ($index / 4) + $index % 2}]
  set top [expr {($index % 4) / 2}]
  set pins_east [expr {$index % 2 == 0}]
  set y [expr {$top ? $gap_y1 : $core_y0}]
  set orientation [lindex {{R0 MX} {MY R180}} $pins_east $top]
  place_macro -macro_name [$inst getName] -location [list $left(column_$column) $y] -orientation $orientation
}

# Kernel memory, detection store and target list
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set width [um [$master getWidth]]
  set height [um [$master getHeight]]
  switch -glob -- "[$master getName] [$inst getName]" {
    "fakeram7_128x64 *kernel*" {
      lassign $kernel_span kernel_x0 kernel_x1
      set x [expr {($kernel_x0 + $kernel_x1 - $width) / 2.0}]
      set y [expr {$kernel_south ? $core_y0 : ($gap_y0 + $gap_y1 - $height) / 2.0}]
      set orientation R0
    }
    "fakeram7_128x64 *" {
      set x [expr {$core_x1 - $width}]
      set y $core_y0
      set orientation R0
    }
    "fakeram_256x64 *" {
      set x [expr {$left(east) + $macro_halo}]
      set y $core_y0
      set orientation MY
    }
    default {
      continue
    }
  }
  place_macro -macro_name [$inst getName] -location [list [snap_down $x $site_width] [snap_down $y $row_height]] -orientation $orientation
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Keep-outs
# The monitor's square at the northeast corner gets no rows, no cells and no routing on M1 to M7.
# The gap between the bank rows of each column gets no rows and no cells.
set keepout [list [expr {$die_width - $keepout_size}] [expr {$die_height - $keepout_size}] $die_width $die_height]
set row_cuts [list $keepout]
foreach column $bank_columns {
  set gap [list [expr {$left($column) - $macro_halo}] $gap_y0 [expr {$right($column) + $macro_halo}] $gap_y1]
  lappend row_cuts $gap
  create_blockage -region $gap
}
create_blockage -region $keepout
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}[lmap value $keepout {dbu $value}]
}

# Rows cut at the keep-outs
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_x0 [$box xMin]
  set row_x1 [$box xMax]
  set row_y0 [$box yMin]
  set row_y1 [$box yMax]
  set pieces [list [list $row_x0 $row_x1]]
  foreach cut $row_cuts {
    lassign [lmap value $cut {dbu $value}] cut_x0 cut_y0 cut_x1 cut_y1
    if {$cut_y1 <= $row_y0 || $cut_y0 >= $row_y1} continue
    set kept {}
    foreach piece $pieces {
      lassign $piece x0 x1
      if {$cut_x1 <= $x0 || $cut_x0 >= $x1} {
        lappend kept $piece
        continue
      }
      if {$cut_x0 > $x0} {
        lappend kept [list $x0 $cut_x0]
      }
      if {$cut_x1 < $x1} {
        lappend kept [list $cut_x1 $x1]
      }
    }
    set pieces $kept
  }
  if {$pieces eq [list [list $row_x0 $row_x1]]} continue
  set name [$row getName]
  set row_site [$row getSite]
  set orientation [$row getOrient]
  set pitch [$row getSpacing]
  odb::dbRow_destroy $row
  set count 0
  foreach piece $pieces {
    lassign $piece x0 x1
    set start [expr {$row_x0 + int(ceil(double($x0 - $row_x0) / $pitch)) * $pitch}]
    set sites [expr {($x1 - $start) / $pitch}]
    if {$sites < 10} continue
    odb::dbRow_create $block ${name}_[incr count] $row_site $start $row_y0 $orientation HORIZONTAL $sites $pitch
  }
}

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Room for hold buffers
# Every SRAM input needs a hold delay at the fast corner, so a strip beside each pin edge is kept half empty.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x0 [um [$box xMin]]
  set x1 [um [$box xMax]]
  if {[$inst getOrient] in {MY R180}} {
    set strip [list [expr {$x1 + $macro_halo}] [um [$box yMin]] [expr {$x1 + $macro_halo + $hold_strip_width}] [um [$box yMax]]]
  } else {
    set strip [list [expr {$x0 - $macro_halo - $hold_strip_width}] [um [$box yMin]] [expr {$x0 - $macro_halo}] [um [$box yMax]]]
  }
  create_blockage -region $strip -max_density $hold_strip_density
}

# Power grid
source flow/pdn.tcl

# Pins
# Sides follow the port prefixes: tile streams west beside the banks, detection and result
# streams south from result_x0, ring ports north over the ring node, scan ports and resets
# north west of control_x1, and core_clk at clock_x, all from this design's own file.
set keepout_x0 [expr {$die_width - $keepout_size}]
set tile_pins {}
set result_pins {}
set ring_pins {}
set control_pins {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  set name [$term getName]
  switch -glob -- $name {
    tile_* { lappend tile_pins $name }
    det_* - res_* { lappend result_pins $name }
    ring_* { lappend ring_pins $name }
    scan_* - *_rst_n { lappend control_pins $name }
    core_clk { }
    default { error "floorplan: no side for port $name" }
  }
}
place_pin -pin_name core_clk -layer M5 -location [list $clock_x $die_height] -pin_size {0.024 0.5} -force_to_die_boundary
set_io_pin_constraint -pin_names $tile_pins -region left:$core_y0-$core_y1
set_io_pin_constraint -pin_names $result_pins -region bottom:$result_x0-$core_x1
set_io_pin_constraint -pin_names $ring_pins -region top:$left(east)-[expr {$keepout_x0 - 1.0}]
set_io_pin_constraint -pin_names $control_pins -region top:$core_x0-$control_x1
place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1] \
  -exclude top:$keepout_x0-$die_width -exclude right:[expr {$die_height - $keepout_size}]-$die_height

# Scan flops
source flow/scan_swap.tcl

write_db build/floorplan/gse.odb
write_def build/floorplan/gse.def
write_verilog build/floorplan/gse.v
