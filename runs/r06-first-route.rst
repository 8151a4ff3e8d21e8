First clock tree, route and GDS (r06)
=====================================

Run r06 took the 2-lane placement (r05) through the clock tree, routing, fill,
the GDS merge and final timing by corner, with the scripts of commit
``1bbf727``. It is the first routed layout of the full design.

The core clock enters from the north above the centre. A trunk on M7 runs down
to a repeater north of the kernel memory and to the gap between the bank rows,
and M6 branches along the gap feed five taps (west strip, channel A, centre,
channel B, east region). The taps were balanced by delay buffers in three
rounds, which brought their arrivals from 342.6 to 401.3 ps down to 393.1 to
406.1 ps. Every SRAM clock pin hangs on a buffer of its own, driven from the
register tree beside it. The scan enable now has a tree of 1,189 buffers in 12
to 14 levels, against 43 levels of repair buffers at placement.

================================================ ======================
Figure (slow corner SS unless named)             r06
================================================ ======================
setup WNS and TNS at global route                +84.0 ps, 0
hold WNS at global route                         +8.1 ps
global-route overflow                            13 gcell edges
router markers after detailed routing            0
setup WNS and TNS, routed, extracted, SS         +126.1 ps, 0
hold WNS, routed, extracted, SS                  +19.2 ps
setup WNS, routed, extracted, FF                 +370.2 ps
hold WNS, routed, extracted, FF                  +9.5 ps
core_clk insertion and skew at SS                389.1 to 418.7 ps, 29.6 ps
core_clk insertion at FF, SRAM pins              242.2 to 262.8 ps
ring_clk skew at SS                              5.0 ps
largest clock slew, SS and FF                    33.1 ps and 28.9 ps
clock-trunk wire on M6 and M7                    98.9% of 9,290 um (core),
                                                 98.2% of 304 um (ring)
trunk segments below M6 longer than 3 um         0
utilization after routing                        61.3%
standard cells (taps and fill aside)             113,563, SLVT 5.1%
================================================ ======================

These figures come from the project's own timing and clock scripts
(``flow/final_timing.tcl``, ``scripts/clock_skew_report.tcl``,
``scripts/clock_trunk_report.py``) on the routed database, with the
extraction rules of the platform. The sign-off's own figures come from its
whole run on the same layout.

The first whole sign-off run on this layout could not read its final netlist:
the tree scripts had given 1,168 buffers the same names as their output nets
(``core_clk_branch_centre`` both drove and named a net), which a netlist
cannot hold in one scope. The checks that read the netlist (rtl, structure,
crossings, equiv, gatesim) therefore failed without a verdict. Commit
``bd2cbc5`` names the buffers apart, and the flow from the clock tree on was
run again.
