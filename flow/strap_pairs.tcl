# M7 pairs of gse besides the regular pitch

# Counted from the west edge, the pairs leave the last 40 um of this core without M7, so one pair
# stands as far inside the east edge as the first is inside the west edge. The kernel memory draws
# its whole current on its middle column, right under the trunk, and the next pairs are 7 and 36 um
# away, so one more pair stands kernel_pair_clearance west of that column.
set pair_offsets [list [expr {$grid_x1 - $grid_x0 - [dict get $strap_m7 offset] - $pair_step}]]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *kernel* [$inst getName]]} {
    set box [$inst getBBox]
    set kernel_middle [expr {([$box xMin] + [$box xMax]) / (2.0 * $units)}]
    lappend pair_offsets [expr {$kernel_middle - $kernel_pair_clearance - [dict get $strap_m7 width] / 2.0 - $pair_step - $grid_x0}]
  }
}
