Whole sign-off of release 1.1's layout, with the figures recorded (r24)
=======================================================================

Run r24 is ``make signoff SIGNOFF_ARGS="-j 8 --record"`` at commit ``e0a3c67``
on the layout of r23e, with every own check of the target first. It ended in
SIGNOFF PASS (28 passed; frozen, antenna, rebuilt, levels, faults and record
not applicable) and wrote 16 figures to ``runs/signoff.csv``, which commit
``f6ab722`` holds. The record check of release 1.0 held the figures within 2%,
and nearly all of them moved, which the design review foresaw (case k)::

    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS gse: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks in the same call all passed: the trunk report (0 segments,
98.7% of the core trunk on M6 and M7), the clock reports (largest transition
37.0 ps at SS and 31.9 ps at FF), the scan shift of all 17 chains of the final
netlist, the four-state check, the hold-buffer count (2,273, at most 3,000)
and the timing models' comparison (34 arcs within 2 ps at SS and at FF).

================================ ================== ==================
Figure                           release 1.0 (r19)  release 1.1 (r24)
================================ ================== ==================
setup WNS, func, SS / FF         +223.8 / +399.8 ps +123.2 / +373.9 ps
hold WNS, func, SS / FF          +14.3 / +8.6 ps    +15.2 / +8.6 ps
setup WNS, shift, SS             +812.1 ps          +858.3 ps
clock skew / port skew           34.2 / 13.9 ps     72.6 / 23.7 ps
clock transition at TT           17.1 ps            25.6 ps
placed cells                     112,111            77,671
synthesized cells                65,418             57,165
cell area                        13,623 um2         11,469 um2
die                              45,602 um2         44,223 um2
utilization                      60.6%              57.4%
wire length                      620,779 um         584,703 um
standard-cell power, TT          15.28 mW           13.32 mW
clock / sequential / comb.       4.63 / 5.19 /      4.31 / 4.12 /
                                 5.45 mW            4.89 mW
total power with the SRAMs       65.0 mW            63.3 mW
static drop, VDD / VSS           1.67 / 1.58%       2.61 / 2.59%
DRC, judged / stock markers      0 / 41,149         0 / 44,965
mutants, all / control           100 / 85%          100 / 85%
================================ ================== ==================

Two figures grew. The clock skew, which no limit bounds, rose with the second
level of gates, and the port skew stays inside what the clocks check allows.
The static drop rose to 2.61% on VDD, with the worst point at the target
list's SRAM in the south-east corner, and leaves the chip 0.39%. We did not
look into the drop before the release.
