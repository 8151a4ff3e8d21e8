The layout of gse_b4 in release 3.2 (r54)
=========================================

``gse_b4`` takes the checker of r52 from ``rtl/``, so it was laid out anew with the clock tree
stage of r53. Its first layout for this release, with the flow of release 3.1, had routed with no
clock net over 40 ps, and the clock slew stage had left it unchanged. With the macro feeds, four
feeds are built (two macros each on the two channel taps' leaf nets, and one macro each on a tap net
and on a gated net), and no clock net is over the limit after routing either.

Its synthesis gives 59,261 cells. The outline follows the synthesized area at the starting
utilization of 52%, so it shrinks from 234.252 by 195.210 um (45,728 um2) to 233.928 by 194.940 um
(45,602 um2), within the goal of 45,729 um2. The floorplan scales its regions and pins with the
core as before.

The layout had a whole sign-off with ``--record`` at commit ``7393f8b`` (34 minutes, ``-j 8``)::

    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS gse_b4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

========================================= ================== ==================
Figure                                    r50 (release 3.1)  r54
========================================= ================== ==================
Setup at SS                               +55.6 ps           +54.5 ps
Hold at SS and FF                         +19.3, +5.9 ps     +18.5, +9.1 ps
Scan shift setup at SS                    +734.3 ps          +879.7 ps
Placed cells                              81,937             83,121
Hold buffers (own count)                  1,496              1,604
Clock slew at SS and FF (own report)      37.7, 25.9 ps      37.4, 24.8 ps
SLVT share                                10.8%              9.4%
Static drop, VDD and VSS                  1.01%, 0.91%       1.02%, 0.91%
Standard-cell power at TT                 14.07 mW           15.02 mW
Die                                       45,728 um2         45,602 um2
========================================= ================== ==================

``make b4-checks`` passed its 10 checks on this layout: the trunk report with the clock report,
the scan shift of 17 chains, the four-state check, the hold buffers, the views and their check, the
flow check, the floorplan checks after placement and on the final DEF (spare cells in 100 groups),
and the equivalence of the final netlist. The standard-cell power rose by 0.95 mW. No
run has looked for the cause.
