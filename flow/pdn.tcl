# Power grid

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M7 is kept sparse so that the clock trunks have tracks. The block's supply pins are its M9 straps.
# A design that places all its M7 pairs one by one gives strap_m7 no offset.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
foreach {layer strap} [list M5 $strap_m5 M6 $strap_m6 M7 $strap_m7 M8 $strap_m8 M9 $strap_m9] {
  if {![dict exists $strap offset]} continue
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}

# M7 pairs placed one by one
# The design's own file gives each pair's offset from the core's west edge (pair_offsets).
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set core [[ord::get_db_block] getCoreArea]
set grid_x0 [expr {double([$core xMin]) / $units}]
set grid_x1 [expr {double([$core xMax]) / $units}]
set pair_step [expr {[dict get $strap_m7 width] + [dict get $strap_m7 spacing]}]
source flow/strap_pairs.tcl
foreach offset $pair_offsets {
  add_pdn_stripe -grid core -layer M7 -width [dict get $strap_m7 width] -spacing [dict get $strap_m7 spacing] \
    -pitch [dict get $strap_m7 pitch] -offset $offset -number_of_straps 1
}

# Vias
# The default via arrays between M6 and M7, and between M8 and M9, break the deck's cut spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch [list $cut_pitch_m6_m7 $cut_pitch_m6_m7]
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch [list $cut_pitch_m8_m9 $cut_pitch_m8_m9]

# SRAMs
# Their supply pins are M4 bars across the full width, reached from the M5 straps above.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $grade1_macros \
  -orient {R0 R180 MX MY} -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
