The layout of gse in release 3.2 and the macro feeds of the clock tree (r53)
============================================================================

The record repair of r52 changes one term in the checker, but synthesis gives a different netlist
(55,553 cells against 55,722), so ``gse`` was laid out anew by the release scripts. The first
route (r53a, flow of release 3.1) stopped in the clock slew stage::

    eco: clknet_leaf_0_core_clk_tap_centre reaches 73.6 ps over its loads, driven by clkbuf_leaf_0_core_clk_tap_centre
    eco: clknet_leaf_0_core_clk_tap_centre 73.6 ps before, 49.7 ps after
    Error: clock_slew.tcl, 154 eco: clknet_leaf_0_core_clk_tap_centre is still over the limit of 40 ps

The clock tree stage hangs each SRAM's buffer on the net one level up, again and again, until the
macro's clock leads its registers by 50 ps. Banks 0, 2 and 3 and the kernel memory all climbed to
this net. Its driver sits at x = 105 um beside the cube's clock gate, and banks 0 and 2 sit at
x = 32 um, so the net is routed on the leaf layers (M2 to M5, since it also reaches the gate)
across 73 um and four loads. Release 3.1 met the same weakness at 51.3 ps, which moving the driver
could mend. Here, moving it left 49.7 ps.

Two trials of the clock tree stage followed, each routed and judged by the clock slew stage:

* r53b moved every macro buffer halfway from its clock pin to its net's driver. The shared net
  fell to 43.5 ps, but each buffer's own net to its macro rose to between 41.6 and 68.1 ps, and the
  stage ended at 58.2 ps.
* r53c gave the macro buffers of each such net a net of their own, driven by one buffer beside the
  original driver. That net reaches only buffers, so it is routed on M6 and M7. It still reached
  53.9 ps. The stage moved its driver to the loads (26.0 ps), which stretched the net above it to
  45.9 ps, and the stage passed regardless. The stage now fails when any clock net ends over the
  limit (commit ``497eba4``).

No single net spans the 75 um from the tap's root to the west banks within 40 ps at SS. The clock
tree stage now gives the macro buffers of such a net a feed buffer at their mean place, driven by a
second feed beside the buffer one level up (commit ``0c0863d``). Each macro keeps its number of
buffer levels, and its span is cut in two. In ``gse`` three feeds are built (four, three and two
macros). After routing, no clock net is over the limit and the clock slew stage leaves the database
unchanged. The macros' clocks stay as far ahead as before (282 to 309 ps at SS against the
registers' mean of 420 ps, 287 to 300 ps against 423 ps in r49).

The layout then had a whole sign-off with ``--record`` at commit ``7393f8b`` (35 minutes, ``-j 8``)::

    PASS  slack        42 of 42 items passed, 351 s
    PASS  ir           2 of 2 items passed, 1599 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS gse: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

========================================= ================== ==================
Figure                                    r49 (release 3.1)  r53
========================================= ================== ==================
Setup at SS                               +63.2 ps           +49.4 ps
Hold at SS and FF                         +13.8, +7.0 ps     +15.2, +5.8 ps
Scan shift setup at SS                    +664.4 ps          +811.4 ps
Placed cells                              79,354             84,066
Hold buffers (own count)                  1,531              1,314
Clock slew at SS and FF (own report)      36.6, 28.5 ps      36.5, 30.8 ps
SLVT share                                13.2%              13.4%
Static drop, VDD and VSS                  1.48%, 1.48%       1.49%, 1.48%
Standard-cell power at TT                 16.14 mW           16.08 mW
Die                                       44,099 um2         44,099 um2
========================================= ================== ==================

The placed cells grew by 4,712. At global routing the new layout missed the repair's setup margin
on 102 endpoints (worst 22 ps short, in the search channels' comparator tree), where r49 missed it
on 5, and the repair inserted 7,339 buffers and removed 1,769 to recover. The clock tree stage ended
within 1 ps of r49's slack, so the loss comes at global routing, whose overflow rose from 33 to 89
gcell edges. The first layout (r53a), with the clock tree of release 3.1, already left 87 edges
over and -15.2 ps after the repair at global routing, so the new netlist rather than the feed nets
is the likely cause. No run separated the two further. The count stays within the goal of 90,000.

The project's own checks on this layout all pass: the trunk report (0 segments below M6 over 3 um,
98.7% of the trunk on M6 and M7), the clock report, 17 of 17 chains shifted, the four-state check,
the views (34 arcs within 2 ps of the routed database) and the spare cells (101 groups).
