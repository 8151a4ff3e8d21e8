Spare cells (r33)
=================

Run r33 built the layout with the spare groups in a separate build folder
from commit ``1c074bd`` with the later ``scan_en`` constraints, at 3 threads,
and compared it with the same flow without spares. The groups are placed after
global placement by ``flow/spares.tcl`` and legalized by the detailed placer.

================================ ============ =================
Figure                           no spares    100 groups (r33)
================================ ============ =================
placed setup WNS                 +43.8 ps     +47.4 ps
final timing SS setup            +44.0 ps     +28.1 ps
hold buffers                     2,307        3,182
spare share of standard cells                 0.97% placed, 0.88% routed
================================ ============ =================

The floorplan check passed on the placed and routed DEF, and each of its seven
new faulted copies failed with its own line (no spares in the west strip, an
input open, an input on a rail, a spare flop in a chain, a group member
missing, a group on the trunk, a group in a hold strip). The scan shift passed
17 of 17 chains with the spare flops apart, and the sign-off's structure,
placement, equiv, electrical, routing and clocks checks passed on the routed
layout. The run found that the flow check failed on the spare flops' tied
clocks, which ``c51225c`` and ``cff4e2f`` mended. The hold-buffer count of this
build came before the fast-corner derates of r34, and the setup loss after
routing led to the second repair round on the incremental routes (r36 in the
table). In the main flow with both, the layout of r37 holds 98 groups, 0.90% of
the cells, and 1,304 hold buffers. A whole sign-off did not run on r33's
layout.
