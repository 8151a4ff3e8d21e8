Release 1.1: whole sign-off with the release bars (r25)
=======================================================

Run r25 is ``make signoff`` at commit ``f6ab722`` from a clean clone, with
``build/`` a new empty link under ``/var/cache``. The Makefile runs every own
check, then the sign-off with ``-j 8 --release``. Nothing in the checkout was
touched while it ran. Make rebuilt the block from synthesis to GDS, ran the
project's own scripts, built the hand-off views and compared the timing models
with the routed database, and the sign-off ended::

    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS gse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It took 56 minutes, about 48 of them in the sign-off. The verdict lines are in
``excerpts/signoff-release-r25.txt``. The final DEF, netlist and GDS have the
SHA-256 sums of r23e and r24 (DEF ``06bd1b64``, netlist ``dba89703``, GDS
``b6590c31``), and the record check held 18 figures within 2% of the file that
r24 wrote.

================================= ================================================
Figure or script                  r25
================================= ================================================
setup WNS, functional             +123.2 ps at SS, +373.9 ps at FF
hold WNS, functional              +15.2 ps at SS, +8.6 ps at FF
setup WNS, shift                  +858.3 ps at SS
clock skew, port skew, clock slew 72.6 ps, 23.7 ps, 25.6 ps at TT
static IR drop                    2.61% on VDD, 2.59% on VSS
power                             63.3 mW on the workload, 13.32 mW of it in the
                                  standard cells
placed cells, utilization         77,671, 57.4% of the core
die area (goal at most 45,610)    44,223 um2
DRC                               0 judged markers (44,965 in stock rules)
bench, gate-level simulation      16 of 16, 24 of 24 items, 12 runs
mutants                           100% and 85%
trunk report                      0 segments below M6 over 3 um, 98.7% on M6/M7
clock reports                     largest clock slew 37.0 ps SS, 31.9 ps FF
scan shift and chain check        17 of 17 chains, 12,278 flops, final netlist
four-state check                  pass
hold buffers, at most 3,000       2,273
timing models against timing      34 arcs within 2 ps at SS and at FF
================================= ================================================

The goals check passed its four goals: the tile time, the die area, at most
90,000 placed cells and at least +25 ps of setup at SS. The standard-cell power
is computed and recorded with no bound, since its target of 12.5 mW was missed
(``r23``). What the pass rests on is stated in the release notes.
