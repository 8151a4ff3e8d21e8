# Clock taps of gse_b4

# Each tap is given as its x, the east bound of the sinks that it takes and the branch that drives it.
# The channel holds most registers, so it has a tap on each side of the trunk.
lassign $columns column_0 column_1
set taps [dict create \
  west [list [expr {($core_x0 + [lindex $column_0 0] - $macro_halo) / 2}] [lindex $middles 0] west] \
  channel_west [list [expr {([lindex $column_0 1] + $clock_x) / 2}] $clock_x west] \
  channel_east [list [expr {($clock_x + [lindex $column_1 0]) / 2}] [lindex $middles 1] east] \
  east [list [expr {([lindex $column_1 1] + $core_x1) / 2}] $core_x1 east]]

# Branch buffers, each at the x of the tap named
set branches {west channel_west east channel_east}
