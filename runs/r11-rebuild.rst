Rebuild of the routed layout from the current scripts (r11)
===========================================================

Commits ``a15a3e1`` to ``222176a`` changed inputs of every stage without
meaning to change the layout. The constraints gained a guard that leaves the
drivers and loads out of the hand-off views, the stages now hash only the
functional constraints, and the layout tool's thread count became 8 by
default. Since a stage is redone when its inputs' content changes, ``make``
redoes the whole flow from synthesis after these commits. Run r11 did so at
commit ``222176a`` in a separate checkout and build folder, with ``make final``
and the default settings, and compared each stage's result with the layout of
r08:

========================= ==============
File                      r11 against r08
========================= ==============
synthesized netlist       equal
floorplan DEF             equal
placed DEF                equal
clock tree DEF            equal
routed and final DEF      equal
final netlist             equal
SPEF at SS and at FF      equal
GDS                       equal but for timestamps
========================= ==============

The GDS of r08 was written with the date of each cell in it. Commit
``d84411b`` writes it without them, and two GDS merges of the r11 layout then
gave the same file. The flow's own figures of r11 are those of r08 (setup WNS
+190.8 ps at SS and +394.7 ps at FF, hold WNS +14.6 ps at SS and +8.6 ps at
FF, 21 gcell edges over capacity, 0 router markers), so the sign-off figures
of run r09 stand for the current commit. The flow took 13 minutes from
synthesis to the picture, with eight threads, beside a sign-off run.

The same checkout then built the hand-off views with ``make views``.
