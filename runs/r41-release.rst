Release 2.1: both configurations with the release bars (r41)
============================================================

Run r41 is ``make signoff`` at commit ``e0742fb`` from a clean clone, with ``build/`` a new empty
link under ``/var/cache`` and the lock beside the clone. Make rebuilt release 2.0 from synthesis to
GDS and ran its own checks and the sign-off of ``gse`` with ``-j 8 --release``. It then checked the
base's sums against r38's, replayed the 2.0 cases through the patched model, ran the ECO 2 stage,
the ECO layout's own checks and the sign-off of ``gse_eco2`` with the same bars::

    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS gse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    build/final/gse.def: OK
    build/final/gse.v: OK
    build/final/gse.gds: OK
    mask list: PASS, 7 of 43 layers changed (M1, M2, V1, V2, M3, V3, M4), 0 instance differences off the vias, 0 changed layers outside M1 to M4 and V1 to V3, 27 s
    PASS  frozen       18 of 18 items passed, 278 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS gse_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

It took 75 minutes, and no own check failed. The base came out as release 2.0 bit for bit (DEF
``a94181e5``, netlist ``bac46ea4``, GDS ``f0b24e26``), and the ECO layout as that of r40 bit for
bit (DEF ``c180c908``, netlist ``069c35ec``, GDS ``cdc72b00``), so the figures are those of r40 and
the record check passed 20 of 20 items of ``gse_eco2`` against the file that r40 wrote. The frozen
check compared the ECO layout with the base rebuilt in the same run. The own checks of the ECO
layout passed: clock slew 36.8 ps at SS and 26.8 ps at FF, the trunk report, the scan shift of
17 chains with the used flop chained, 1,304 hold cells, the floorplan check with the used spares
as design cells, the views with the spare table of 865 free cells and ties and the 17 used cells
apart, their check (34 arcs within 2 ps), and the mask list.

CI (``.ci/run``) passed 18 of 18 steps on a fresh clone of the same commit with an empty HOME, in
15 minutes 12 seconds while r41 shared the machine. The ECO 2 steps took 4 minutes of that: the
patches' application, the patched model's 103 tests, the replay, its 19 planted faults and the
function items of ``gse_eco2`` (229 s).

The verdict lines are in ``excerpts/signoff-release-r41.txt``. Not run here: the 800 MHz timing
run, which rests on r40c, and the fault targets of the used-spare and mask-list checks, which ran
at ``4d02216`` on the same layout.
