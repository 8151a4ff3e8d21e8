# Places of the kernel memory and the pins of gse

# The kernel memory fills the middle of the centre at the gap between the bank rows.
set kernel_span [list $left(centre) $right(centre)]
set kernel_south 0

# core_clk above the centre, detection and result streams under channel B and the east region,
# scan ports and resets over the west half
set clock_x [expr {($left(centre) + $right(centre)) / 2.0}]
set result_x0 $left(channel_b)
set control_x1 [expr {$left(centre) - 1.0}]
