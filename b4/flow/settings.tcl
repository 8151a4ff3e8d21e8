# Layout settings of gse_b4: those of release 2.0, and the derivative's own below

source base/flow/settings.tcl

# Floorplan
# Two bank rows of 84 um take the same minimum core height as in release 2.0. The widths are those
# of the first synthesis's outline, and the floorplan scales them with the core.
set bank_master_name fakeram7_256x256
set floorplan_regions {west column_0 channel column_1 east}
set reference_core_width 229.932
# The channel faces 2,092 bank pins. In trial global routes of the placed design a channel of 80 um
# left 286 gcell edges over capacity and one of 90 um none, so 103 um keeps some 13 um for the clock
# tree, the hold buffers and repair.
set reference_widths {west 12.4 channel 103}
# A wide bank has 266 inputs besides its clock on its pin edge, against 138 on a release 2.0 bank,
# so its strip for hold buffers is twice as wide.
set hold_strip_width 6.0

# Power grid
# Every M7 pair is placed one by one by the derivative's own rule, so strap_m7 keeps no regular offset.
# The pairs at the core's edges stand as far inside as the first pair of 2.0's pitch.
set m7_edge_inset [dict get $strap_m7 offset]
dict unset strap_m7 offset

# Setup repair on placed wires
# Sizing alone took the placed design from -84.9 to +6.7 ps, and buffering then added some 12,700
# cells net for 21 ps more. Without it the repair ends at +51 ps with 2,900 added, which keeps the
# placed count under its goal.
set place_repair_options {-skip_buffering}
