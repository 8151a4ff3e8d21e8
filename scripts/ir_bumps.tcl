# Static drop of gse fed at bumps on its M9 straps, beside the drop fed over every M9 pin

source flow/settings.tcl
set_thread_count $thread_count
set out_dir build/final/ir_bumps
file mkdir $out_dir

# Design
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $grade1_libs(TT) {
  read_liberty $lib
}
read_db build/final/gse.odb
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

# Wire and via resistance
# The platform leaves M8 and M9 without resistance, and the analysis stops on them. Their values per
# um of the narrowest wire come from the extraction rules.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0

# Instance power
# Each instance takes its power from the table of a sign-off IR run (IR_RUN, its output folder), and
# each SRAM the specification's assumed power on top, as the sign-off does. A table of another
# layout would leave instances unmatched, so any such instance stops the analysis.
set macro_watts [dict create]
set limits [open signoff/gse.limits.toml]
foreach line [split [read $limits] \n] {
  if {[regexp {^macro_mw\.(\S+)\s*=\s*([0-9.]+)} $line -> cell milliwatts]} {
    dict set macro_watts $cell [expr {$milliwatts * 1e-3}]
  }
}
close $limits
set by_name [dict create]
foreach inst [$block getInsts] {
  dict set by_name [string map {\\ {}} [$inst getName]] $inst
}
set table [open $::env(IR_RUN)/power/instances.tsv]
gets $table
set unmatched {}
set total 0.0
while {[gets $table line] >= 0} {
  lassign [split $line \t] name cell internal switching leakage watts
  if {![dict exists $by_name $name]} {
    lappend unmatched $name
    continue
  }
  if {[dict exists $macro_watts $cell]} {
    set watts [expr {$watts + [dict get $macro_watts $cell]}]
  }
  if {$watts > 0} {
    set_pdnsim_inst_power -inst [[dict get $by_name $name] getName] -power $watts
    set total [expr {$total + $watts}]
  }
}
close $table
if {[llength $unmatched]} {
  error "ir bumps: [llength $unmatched] instances of $::env(IR_RUN) are not in the layout, first [lindex $unmatched 0]"
}
puts [format "ir bumps: %.2f mW from %s" [expr {$total * 1e3}] $::env(IR_RUN)]

# Supplies
set supply [dict create VDD 0.7 VSS 0.0]
set_pdnsim_net_voltage -net VDD -voltage [dict get $supply VDD]
set_pdnsim_net_voltage -net VSS -voltage [dict get $supply VSS]

# M9 straps of a net, as {x y_low y_high width}
proc straps_of {net_name} {
  set straps {}
  foreach wire [[$::block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps [list [expr {([$box xMin] + [$box xMax]) / (2.0 * $::units)}] \
        [expr {double([$box yMin]) / $::units}] [expr {double([$box yMax]) / $::units}] \
        [expr {double([$box getDX]) / $::units}]]
    }
  }
  if {![llength $straps]} {
    error "ir bumps: $net_name has no M9 straps"
  }
  return $straps
}

# Worst drop of a solved net, from its voltage file
proc worst_drop {net_name file} {
  set stream [open $file]
  gets $stream
  set worst {-1 {} 0 0}
  while {[gets $stream line] >= 0} {
    lassign [split $line ,] inst term layer x y volts
    set drop [expr {abs([dict get $::supply $net_name] - $volts)}]
    if {$drop > [lindex $worst 0]} {
      set worst [list $drop [string map {\\ {}} $inst] $x $y]
    }
  }
  close $stream
  return $worst
}

proc report_drop {net_name label drop {reference ""}} {
  lassign $drop volts inst x y
  set percent [expr {100 / [dict get $::supply VDD]}]
  set line [format "ir bumps: %s %-22s %5.1f mV %5.2f%%" $net_name $label [expr {$volts * 1e3}] [expr {$volts * $percent}]]
  if {$reference ne ""} {
    set feed [expr {$volts - [lindex $reference 0]}]
    append line [format ", feed %4.1f mV %4.2f%%" [expr {$feed * 1e3}] [expr {$feed * $percent}]]
  }
  puts "$line at $inst ($x, $y)"
}

# Bump points
# Each rail's bumps stand on a square lattice of the pitch, VDD's centred on the die and VSS's shifted
# by half a pitch both ways, so that the two rails alternate. A bump moves sideways onto the nearest
# strap of its net, and a pad of pad_size takes all of that strap that lies under it.
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $units}]
set die_height [expr {double([$die dy]) / $units}]
set pad_size 16.0
proc lattice {net_name pitch size} {
  set shift [expr {$net_name eq "VSS" ? $pitch / 2.0 : 0.0}]
  set straps [straps_of $net_name]
  set points {}
  foreach axis {x y} length [list $::die_width $::die_height] {
    set first [expr {$length / 2.0 + $shift - $pitch * floor(($length / 2.0 + $shift) / $pitch)}]
    set $axis {}
    for {set value $first} {$value <= $length} {set value [expr {$value + $pitch}]} {
      lappend $axis $value
    }
  }
  foreach bump_x $x {
    set nearest [lindex [lsort -real -index 0 [lmap strap $straps {list [expr {abs([lindex $strap 0] - $bump_x)}] {*}$strap}]] 0]
    lassign $nearest distance strap_x strap_y0 strap_y1 width
    foreach bump_y $y {
      if {$bump_y < $strap_y0 || $bump_y > $strap_y1} continue
      lappend points [list $strap_x $bump_y [expr {$size eq "strap" ? $width : $size}]]
    }
  }
  return [lsort -unique $points]
}

# Solves
# Over every M9 pin first, as the sign-off feeds the block, then at bumps of each pitch in
# BUMP_PITCHES, each the width of a strap, and at pads of pad_size.
set pitches [expr {[info exists ::env(BUMP_PITCHES)] ? $::env(BUMP_PITCHES) : 50}]
foreach net_name {VDD VSS} {
  analyze_power_grid -net $net_name -voltage_file $out_dir/${net_name}_pins.csv
  set reference [worst_drop $net_name $out_dir/${net_name}_pins.csv]
  report_drop $net_name "M9 pins" $reference
  foreach pitch $pitches {
    foreach size [list strap $pad_size] {
      set kind [expr {$size eq "strap" ? "bumps" : "pads"}]
      set stem $out_dir/${net_name}_${kind}_$pitch
      set points [lattice $net_name $pitch $size]
      set sources [open $stem.vsrc w]
      foreach point $points {
        lassign $point x y side
        puts $sources [format "%.3f,%.3f,%.3f,%.3f" $x $y $side [dict get $supply $net_name]]
      }
      close $sources
      analyze_power_grid -net $net_name -vsrc $stem.vsrc -voltage_file $stem.csv
      report_drop $net_name "[llength $points] $kind $pitch um" [worst_drop $net_name $stem.csv] $reference
    }
  }
}
