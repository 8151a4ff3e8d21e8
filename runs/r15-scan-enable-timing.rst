scan_en timing on the routed layout, and a rebuild of it (r15)
==============================================================

The layout flow gives ``scan_en`` a 500 ps input budget and eight core periods
(a multicycle inside ``core_clk``), and both sign-off modes hold it by case
analysis, so nothing in the sign-off times it. The rule that the test
controller must keep, and why eight periods follow from it, is in the
integration notes under "Scan". Commit ``11e28e7`` has the final timing stage
release the case analysis after its functional reports and time ``scan_en``
from the port to all 12,314 scan enable and clock gate test inputs, and takes
the walk of the placement stage's ``scan_en`` buffering out, since the
clock-tree stage replaces that buffering and reports its own tree.

Both changes alter inputs of the placement and final stages, so run r15
rebuilt the whole flow from synthesis at commit ``4fe1d7a`` in a separate
checkout and build folder (``make final``, eight threads, 6.5 minutes beside
other runs). Every result equals that of r08 and r12: the synthesized netlist,
the floorplan, placed, clock tree, routed and final DEF, the final netlist, the
SPEF and the GDS have the same SHA-256 sums (final DEF ``319b1f76``, GDS
``272fa61e``). The sign-off of r12 therefore stands for this layout, and the
flow's own figures are unchanged (setup WNS +190.8 ps at SS and +394.7 ps at
FF, hold WNS +14.6 ps at SS and +8.6 ps at FF). The clock-tree stage reports
the tree that is kept::

    cts: scan_en reaches 12314 scan enables through 1190 buffers, 12 to 14 levels, at most 16 loads a net

The final stage at SS with the Grade 1 derates, and at FF::

    final: slow scan_en latest at u_engine.u_subtract.u_gate.u_cell_west/SE (core_clk), 1347.4 ps after the edge, 436.9 ps from the port, slack 51.6 ps
    final: slow scan_en latest at u_ring.u_kernel_gate.u_cell/SE (ring_clk), 1220.0 ps after the edge, 309.5 ps from the port, slack 25.5 ps
    final: slow scan_en earliest at u_engine.u_search.g_channel[3].u_channel.sample[0][1]$_DFF_P_/SE (core_clk), 593.6 ps after the edge, 257.4 ps from the port, slack 169.2 ps
    final: fast scan_en latest at u_engine.u_subtract.u_gate.u_cell_west/SE (core_clk), 1004.6 ps after the edge, 256.6 ps from the port, slack 328.8 ps
    final: fast scan_en earliest at u_engine.u_search.up_line[5][33]$_DFF_P_/SE (core_clk), 371.9 ps after the edge, 156.4 ps from the port, slack 107.8 ps

The arrivals count from the launching clock edge at the block's pin, with the
port at 500 ps after the clock's mean arrival at the port registers (910.5 ps
at SS). The stage times these paths in one core period, so the slacks are
those of a single period. Against the rule:

============================================= =============== ===============
Figure, SS with the derates                   Rule            Measured
============================================= =============== ===============
stable before the next clock edge, at the pin 9.5 ns          288 ps needed
slack in eight core periods, 500 ps budget    not negative    +8,801.6 ps
change after the last edge of the old mode    at or after it  hold +107.8 ps
                                                              (FF), +169.2 ps
                                                              (SS)
============================================= =============== ===============

The 288 ps is 1,250 ps less the port's arrival of 910.5 ps and the slack of
51.6 ps, so ``scan_en`` must be at the latest clock gate 288 ps before the
edge that follows, taking its setup and the 40 ps uncertainty into account.
The ring domain's latest pin, timed against the nearer core edge, has 25.5 ps
of slack in one core period, and the ring clock runs at 10 ns. The eight
periods of the rule leave the tester more than 9 ns of margin.

Not checked here: the capture cycle itself at speed, which the sign-off's
functional mode times with ``scan_en`` low.
