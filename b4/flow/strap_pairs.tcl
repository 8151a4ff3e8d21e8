# M7 pairs of gse_b4

# Pairs stand where the drop map of release 2.0's pairs showed the drop: over the middle of each bank
# column, since a bank draws its current on its middle column, and kernel_pair_clearance outside the
# trunk's column on either side, for the kernel memory below the trunk's line. As in 2.0, one pair
# stands m7_edge_inset inside each edge of the core. A span between pairs wider than the 2.0 pitch is
# then split evenly by further pairs.
set pair_half [expr {$pair_step / 2.0 + [dict get $strap_m7 width] / 2.0}]
set trunk_width [expr {double([[[ord::get_db] findMaster $trunk_buffer] getWidth]) / $units}]
set centres [list [expr {$grid_x0 + $m7_edge_inset + $pair_step / 2.0}] [expr {$grid_x1 - $m7_edge_inset - $pair_step / 2.0}]]
foreach inst [[ord::get_db_block] getInsts] {
  set box [$inst getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / (2.0 * $units)}]
  if {[[$inst getMaster] getName] eq $bank_master_name} {
    lappend centres $middle
  } elseif {[[$inst getMaster] isBlock] && [string match *kernel* [$inst getName]]} {
    lappend centres [expr {$middle - $kernel_pair_clearance - $pair_half}] \
      [expr {$middle + $trunk_width + $kernel_pair_clearance + $pair_half}]
  }
}
set centres [lsort -real -unique $centres]
set spread {}
foreach from [lrange $centres 0 end-1] to [lrange $centres 1 end] {
  set parts [expr {int(ceil(($to - $from) / [dict get $strap_m7 pitch]))}]
  for {set part 0} {$part < $parts} {incr part} {
    lappend spread [expr {$from + ($to - $from) * $part / $parts}]
  }
}
lappend spread [lindex $centres end]
set pair_offsets [lmap centre $spread {expr {$centre - $pair_step / 2.0 - $grid_x0}}]
puts "floorplan: M7 pairs centred at [join [lmap centre $spread {format %.3f $centre}] {, }] um"
