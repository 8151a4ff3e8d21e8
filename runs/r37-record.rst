Whole sign-off with the figures recorded, release 2.0 (r37)
===========================================================

Run r37 is ``signoff run signoff/gse.toml -j 8 --record`` on the layout of
commit ``d81e1af`` (spares, the new grid and the second repair round on the
incremental routes), which later commits up to ``cff4e2f`` leave unchanged,
since they touch only the own checks. It ended in SIGNOFF PASS with 28 checks
and renewed ``runs/signoff.csv``; its verdict lines are in
``excerpts/signoff-record-r37.txt``::

    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS gse: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Run r37b then timed the same layout at 1250 ps for the 800 MHz grade (``make
signoff-800``, slack only): 42 of 42 items passed, setup +230.2 ps, hold +3.8
ps.

================================= ==================================================
Figure or script                  r37
================================= ==================================================
setup WNS, functional             +46.8 ps at SS, +180.0 ps at TT, +232.3 ps at FF
hold WNS, functional              +12.6 ps at SS, +11.2 ps at TT, +3.8 ps at FF
setup WNS, shift                  +830.0 ps at SS
clock skew, port skew, clock slew 65.9 ps, 29.3 ps, 24.4 ps at TT
static IR drop                    1.47% on VDD and VSS (10.3 mV)
power                             69.2 mW on the workload, 15.87 mW of it in the
                                  standard cells
placed cells, utilization         79,665, 59.0% of the core
die area (goal at most 45,610)    43,851 um2
DRC                               0 judged markers (49,633 in stock rules)
mutants, coverage                 100% and 85%; lines 100%, branches 99.3%
trunk report                      0 segments below M6 over 3 um, 98.6% on M6/M7
clock reports                     largest clock slew 36.8 ps SS, 26.8 ps FF
scan shift and chain check        17 of 17 chains, 12,279 flops, final netlist
floorplan check                   pass, with 98 spare groups (784 cells, 0.90%)
hold buffers, at most 3,000       1,304
timing models against timing      34 arcs within 2 ps at SS and at FF
================================= ==================================================

The goals check passed its six goals: the tile time, the die area, the period
of at most 1.06667 ns, at most 90,000 placed cells, at most 2.0% of static drop
and at least +25 ps of setup at SS. The standard-cell power is recorded with no
bound. The own checks ran on the same layout beside the sign-off, at 4
threads: trunk and clock reports, scan shift, four-state check, hold-cell
count, views and their check, and the floorplan check's faulted copies.
Hold at FF (+3.8 ps, ``ring_in_data[9]`` into ``u_ring.threshold[9]``) is the
thinnest figure of the run.
