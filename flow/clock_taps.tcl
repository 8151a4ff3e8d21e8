# Clock taps of gse

# Each tap is given as its x, the east bound of the sinks that it takes and the branch that drives it.
# The centre tap stands west of the kernel memory, which fills the middle of the centre at the gap.
lassign $columns column_0 column_1 column_2 column_3
set taps [dict create \
  west [list [expr {($core_x0 + [lindex $column_0 0] - $macro_halo) / 2}] [lindex $middles 0] west] \
  channel_a [list [expr {([lindex $column_0 1] + [lindex $column_1 0]) / 2}] [lindex $middles 1] west] \
  centre [list [expr {([lindex $column_1 1] + [um [$kernel xMin]] - $macro_halo) / 2}] [lindex $middles 2] centre] \
  channel_b [list [expr {([lindex $column_2 1] + [lindex $column_3 0]) / 2}] [lindex $middles 3] east] \
  east [list [expr {([lindex $column_3 1] + $core_x1) / 2}] $core_x1 east]]

# Branch buffers, each at the x of the tap named
set branches {west channel_a centre centre east channel_b}
