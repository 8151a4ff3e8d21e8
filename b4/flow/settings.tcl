# Layout settings of gse_b4: those of release 2.0, and the derivative's own below

source base/flow/settings.tcl

# Floorplan
# Two bank rows of 84 um take the same minimum core height as in release 2.0. The widths are those
# of the first synthesis's outline, and the floorplan scales them with the core.
set bank_master_name fakeram7_256x256
set reference_core_width 229.932
# The channel faces 2,092 bank pins. In trial global routes of the placed design a channel of 80 um
# left 286 gcell edges over capacity and one of 90 um none, so 103 um keeps some 13 um for the clock
# tree, the hold buffers and repair.
set reference_widths {west 12.4 channel 103}
# A wide bank has 266 inputs besides its clock on its pin edge, against 138 on a release 2.0 bank,
# so its strip for hold buffers is twice as wide.
set hold_strip_width 6.0
