Release 3.0: three configurations with the release bars (r47)
=============================================================

Run r47 is ``make signoff`` at commit ``cd947cb`` from a clean clone, with ``build/`` a new empty
link under ``/var/cache`` and the lock beside the clone. Make rebuilt release 2.0 from synthesis to
GDS, ran its own checks and the sign-off of ``gse`` with ``-j 8 --release``, checked the base's
sums, replayed the 2.0 cases through the patched model, ran the ECO 2 stage, the ECO layout's own
checks and the sign-off of ``gse_eco2``, and then built ``gse_b4`` from synthesis to GDS, ran its
own checks (``make b4-checks``) and signed it off with the same bars::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS gse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    build/final/gse.def: OK
    build/final/gse.v: OK
    build/final/gse.gds: OK
    mask list: PASS, 7 of 43 layers changed (M1, M2, V1, V2, M3, V3, M4), 0 instance differences off the vias, 0 changed layers outside M1 to M4 and V1 to V3, 24 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS gse_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    b4-checks: 10 checks passed
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS gse_b4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The base came out as release 2.0 bit for bit (DEF ``a94181e5``, netlist ``bac46ea4``, GDS
``f0b24e26``), the ECO layout as release 2.1's (DEF ``c180c908``, netlist ``069c35ec``, GDS
``cdc72b00``), and ``gse_b4`` as r45's layout (DEF ``e6565997``, netlist ``d5039b3c``, GDS
``ac92bd20``), so the figures of all three are those of r40 and r45, and each record check passed
against ``runs/signoff.csv``. No own check failed. On ``gse_b4`` they gave the trunk report, the
clock transition (37.5 ps at SS, 25.1 ps at FF), the scan shift of 17 chains and 14,350 flops,
the four-state check, 1,391 hold cells, the views with a spare table of 918 cells in 102 groups and
their check (34 arcs within 2 ps at SS and FF), the flow check, the floorplan check of the placed
and routed layout (SLVT 10.7% of the routed cells) and the equivalence of the placed netlist.

The run took 128 minutes, and make ended with exit 0. CI (``.ci/run``) passed 28 of 28 steps on a fresh clone of the same commit
with an empty HOME, in 31 minutes 17 seconds while r47 shared the machine (26 minutes 17 seconds at
``0ef8fa4`` with less beside it). The steps of ``gse_b4`` took 12 minutes of that: the cube
unit bench and its faults, the released testbench with the RTL assertions, the flow through
placement with its checks, the equivalence, the early sign-off and the function items.

The verdict lines are in ``excerpts/signoff-release-r47.txt``. Not run here: the 800 MHz timing
runs, which rest on r40c for 2.1 and r45c for ``gse_b4``, the fault targets of the own checks,
which CI runs for the placed layouts, and the DRC draws over ECO 2's patch, which r42 made.

After the release, commit ``6a057b6`` made ``flow/floorplan.tcl`` serve both designs, with the
places of the kernel memory and the pins in a file of each design's own. ``make final gds eco2
b4-gds`` in a clean folder then gave the three layouts of this run bit for bit, so a ``make
signoff`` at later commits builds the same ``gse``, ``gse_eco2`` and ``gse_b4``. That rebuild ran
no sign-off.
