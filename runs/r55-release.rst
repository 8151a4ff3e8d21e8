Release 3.2: the record clear, both designs laid out anew, with the release bars (r55)
======================================================================================

Run r55 is ``make signoff`` at commit ``a87163d`` from a clean clone, with ``build/`` a new empty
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

Both layouts came out as those of r53 and r54 bit for bit: ``gse`` with DEF ``ef1b8f3a``, netlist
``2f08c421`` and GDS ``a44f713d``, and ``gse_b4`` with DEF ``e37f00d0``, netlist ``e617a6cc`` and GDS
``4740050a``. The figures of both are therefore those of r53 and r54, and each record check passed
against ``runs/signoff.csv``. No own check failed. On ``gse`` they gave the trunk report, the clock
transition (36.5 ps at SS, 30.8 ps at FF), the scan shift of 17 chains and 12,297 flops, the
four-state check, 1,314 hold cells, and the views with a spare table of 909 cells in 101 groups and
their check (34 arcs within 2 ps at SS and FF). On ``gse_b4`` they gave the trunk report, the clock
transition (37.4 ps at SS, 24.8 ps at FF), the scan shift of 17 chains and 14,367 flops, 1,604 hold
cells and the rest of ``make b4-checks``.

The run took 85 minutes, and make ended with exit 0. CI (``.ci/run``) passed 24 of 24 steps on a
fresh clone of the same commit with an empty HOME, in 24 minutes while r55 shared the machine.

The verdict lines are in ``excerpts/signoff-release-r55.txt``. Not run here: the 800 MHz timing
runs, which rest on r53d and r54c, and the fault targets of the own checks, which CI runs for the
placed layouts.

After the release, commit ``6360b04`` made the SRAM clock buffers and their feeds with one
procedure in ``flow/cts.tcl``, where each had written out the same steps. ``make final gds b4-gds``
then ran both designs again from the clock tree stage and gave the layouts of this run bit for bit
(DEF ``ef1b8f3a`` and ``e37f00d0``, netlist ``2f08c421`` and ``e617a6cc``, GDS ``a44f713d`` and
``4740050a``). That rebuild ran no sign-off.
