Release 1.0: whole sign-off with the release bars (r19)
=======================================================

Run r19 is ``make signoff`` at commit ``0b12867`` from a clean clone, with
``build/`` a new empty link under ``/var/cache``. The Makefile runs the
sign-off with ``-j 8 --release``. Nothing in the checkout was touched while it
ran. Make rebuilt the block from synthesis to GDS, ran the project's own
scripts, built the hand-off views and compared the timing models with the
routed database, and the sign-off ended::

    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS gse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It took 46 minutes, about 37 of them in the sign-off. The verdict lines are in
``excerpts/signoff-release-r19.txt``. The final DEF, netlist and GDS have the
SHA-256 sums of r08, r12, r15 and r17 (DEF ``319b1f76``, GDS ``272fa61e``), and
every sign-off figure equals that of r12, so ``runs/signoff.csv`` was not
renewed. The record check held 17 of its figures within 2%.

================================= ================================================
Figure or script                  r19
================================= ================================================
setup WNS, functional             +223.8 ps at SS, +399.8 ps at FF
hold WNS, functional              +14.3 ps at SS, +8.6 ps at FF
setup WNS, shift                  +812.1 ps at SS
clock skew, port skew, clock slew 34.2 ps, 13.9 ps, 17.1 ps at TT
static IR drop                    1.67% on VDD, 1.58% on VSS
power                             65.0 mW on the workload
placed cells, utilization         112,111, 60.6% of the core
die area (goal at most 45,610)    45,602 um2
DRC                               0 judged markers (41,149 in 13 stock rules)
bench, gate-level simulation      16 of 16, 24 of 24 items, 12 runs
mutants                           30 of 30 and 17 of 20
trunk report                      0 segments below M6 over 3 um, 98.8% on M6/M7
clock reports                     largest clock slew 30.6 ps SS, 24.7 ps FF
scan shift, final netlist         17 of 17 chains, 12,278 flops
four-state check                  pass
SLVT share                        13.8% of 112,111 cells
timing models against timing      34 arcs within 2 ps at SS and at FF
hold buffers                      8,980 (3,987 at SRAM inputs, 3,297 at scan
                                  inputs, some of them on both counts)
================================= ================================================

What the pass rests on is stated in the release notes: typical-only SRAM
views, 96 DRC windows a draw, LVS by metal tracing, IR drop with ideal supplies
on the M9 pins, and 1,165 of 38,444 netlist compare points checked over 20,000
random cycles.
