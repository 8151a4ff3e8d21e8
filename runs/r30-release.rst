Release 1.2 (r30)
=================

Run r30 is ``make signoff`` at commit ``dd245c3`` in a clean clone, with
``build/`` a new empty link under ``/var/cache`` and the lock beside the
clone. It took 96 minutes and exited 0. Its verdict lines are in
``excerpts/signoff-release-r30.txt``.

It rebuilt release 1.1 from synthesis to GDS, and the project's own checks
passed on it (trunk report, clock reports, scan shift of 17 chains, four-state
check, 2,273 hold buffers, views with 34 model arcs within 2 ps at each corner).
The sign-off of ``gse`` with the release bars gave::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS gse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The base check then found the DEF, netlist and GDS of release 1.1 bit for bit
(06bd1b64, dba89703, b6590c31). The ECO stage gave the layout of runs r26b and
r28 bit for bit (DEF d4502bab, netlist 0ec7c2fb, GDS 58224b7e), with the same
report (977 cells added, 293 removed, none resized, 1,530 nets rerouted) and the
committed frozen exceptions. The own checks passed on the ECO's layout (trunk
report, clock reports, scan shift of 17 chains, four-state check on the patched
RTL, 2,281 hold buffers, views and their check, floorplan and scan check), and
the sign-off of ``gse_eco1`` with the release bars gave::

    PASS  frozen       7 of 7 items passed, 462 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS gse_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

============================ ============= =============
Figure                       gse (1.1)     gse_eco1 (1.2)
============================ ============= =============
setup slack                  +123.2 ps     +123.2 ps
hold slack                   +8.6 ps       +8.6 ps
power, whole block           63.3 mW       63.3 mW
standard-cell power          13.32 mW      13.33 mW
synthesized cells            57,165        57,257
cell area                    11,469 um2    11,522 um2
============================ ============= =============

The DRC of each sign-off ran its default draw only. The further draws of the
ECO's layout are those of run r29.
