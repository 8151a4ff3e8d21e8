# Places of the kernel memory and the pins of gse_b4

# The kernel memory stands at the south end of the channel, on the channel's middle line, so that
# the clock trunk coming down the channel from the north ends clear of it at the gap.
set kernel_span [list $left(channel) $right(channel)]
set kernel_south 1

# core_clk above the channel's middle, on a site, detection and result streams under the east column
# and the east region, scan ports and resets west of the clock
set clock_x [snap_down [expr {($left(channel) + $right(channel)) / 2.0}] $site_width]
set result_x0 $left(column_1)
set control_x1 [expr {$clock_x - 1.0}]
