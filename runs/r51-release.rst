Release 3.1: both designs laid out anew, with the release bars (r51)
====================================================================

Run r51 is ``make signoff`` at commit ``ffb5091`` from a clean clone, with ``build/`` a new empty
link under ``/var/cache`` and the lock beside the clone. Make applied the test patches to the bench
sources, built ``gse`` from synthesis through the clock slew stage to GDS, ran its own checks and
the sign-off of ``gse`` with ``-j 8 --release``, and then built ``gse_b4`` the same way, ran its
own checks (``make b4-checks``) and signed it off with the same bars::

    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS gse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    b4-checks: 10 checks passed
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS gse_b4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Both layouts came out as those of r49 and r50 bit for bit: ``gse`` with DEF ``70f4b04e``, netlist
``6ff6a5ec`` and GDS ``139e0d29``, and ``gse_b4`` with DEF ``a8dc1130``, netlist ``034fb93e`` and GDS
``a62770a5``. The figures of both are therefore those of r49 and r50, and each record check passed
against ``runs/signoff.csv``. No own check failed. On ``gse`` they gave the trunk report, the
clock transition (36.6 ps at SS, 28.5 ps at FF), the scan shift of 17 chains and 12,297 flops, the
four-state check, 1,531 hold cells, and the views with a spare table of 909 cells in 101 groups and
their check (34 arcs within 2 ps at SS and FF). On ``gse_b4`` they gave the trunk report, the clock
transition (37.7 ps at SS, 25.9 ps at FF), the scan shift of 17 chains and 14,367 flops, and the
rest of ``make b4-checks``.

The run took 102 minutes, and make ended with exit 0. CI (``.ci/run``) passed 24 of 24
steps on a fresh clone of the same commit with an empty HOME, in 28 minutes 16 seconds while r51
shared the machine.

The verdict lines are in ``excerpts/signoff-release-r51.txt``. Not run here: the 800 MHz timing
runs, which rest on r49c and r50c, and the fault targets of the own checks, which CI runs for the
placed layouts.

After the release, commit ``d478302`` moved the walk of the clock nets by level, which the routing
and clock slew stages each wrote out, into ``flow/clock_levels.tcl``. ``make final gds b4-gds`` then
ran both designs again from routing and gave the layouts of this run bit for bit (DEF ``70f4b04e``
and ``a8dc1130``, netlist ``6ff6a5ec`` and ``034fb93e``, GDS ``139e0d29`` and ``a62770a5``). That
rebuild ran no sign-off.
