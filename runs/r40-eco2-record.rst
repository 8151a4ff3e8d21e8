ECO 2 sign-off and the remapped patch (r40a, r40b, r40m, r40, r40c)
===================================================================

The first whole sign-off of ``gse_eco2`` with ``--record`` (r40a, at ``a5b1e99``) ran on the layout
of the first ECO stage (r39). Every check passed but ``electrical``, which found 28 pins over the
75 ps slew limit at SS in both modes::

    FAIL  electrical   11 of 13 items passed, 230 s
            fail slew/func/SS: 28 pins over; worst u_ring.ring_out_data[0]$_DFF_P_/D 0.1058 ns (at most 0.075), spare_96_oai21x1/Y 0.1033 ns (at most 0.075)

The figures it wrote to ``runs/signoff.csv`` were not kept. The flow's own timing of the same
layout listed the same pins, which the stage had not read.

Cause
-----

``derive.py`` gave each cluster of the patch the nearest spare group that held every kind the
cluster needed. That put x1 gates and flop outputs on long new wires:

================================= ======================== ========== ===========
Net (driver)                      New load                 New wire   Worst slew
================================= ======================== ========== ===========
ring data bit 0 (OAI21x1, grp 96) frame register D         47 um      105.8 ps
old next value (AO32x1)           inverter of group 96     48 um      91 ps
late flag (SDFHx1 QN)             OAI21 of group 75        38 um      98.9 ps
storing beat (OR5x1)              NOR2 of group 84         24 um      99.0 ps
``tile_long``, ``tile_short`` QN  NAND2 of group 84        21 um      94.0, 81.9 ps
late store (NOR2x1, group 84)     NAND2 of group 77        27 um      77.6 ps
header beat, low (NAND2x1)        OAI21 of group 75        11 um      77.7 ps
================================= ======================== ========== ===========

The ring change had no good group: the frame register stands at the north edge, 41.6 um from the
nearest group, and its own input and the read value's buffered net carry wires on M5, which the
ECO keeps.

Fix (r40b, ``6a9001b``)
-----------------------

Each cluster now names its group, chosen from the placement so that an x1 driver or a QN takes at
most about 12 um of new wire, and every longer run is driven by a group's BUFx2:

* the checker's gates and the flag's flop fill group 77, with its BUFx2 driving the flag to the
  results buffer's OAI21 in group 75 (33 um);
* the storing beat's NOR2 moves to group 76, 9 um from its OR5x1;
* the malformed NAND2 stands in group 85, 1.4 um from the tile control's error flops, and two
  BUFx2 (groups 85 and 84) carry it to the checker;
* the header beat is taken from the INVx2 output (``_017632_``) and inverted in group 75;
* ID bit 0 is set 65 um south of the frame register, where the read value of bit 0 is the inverse
  of an AND4: a NAND2 and an inverter of group 92 take its input C low when the address is 0x00.
  Every net of that change lies on M1 to M3.

``derive.py`` again found 0 of 26,172 endpoints differing from the new synthesis on 65,536 random
words. A tie net whose spares are all used (group 77) now keeps only its driver, and the splice
takes it without wire. The stage gave 17 spares, 39 nets and 335.0 um on M1 to M4 (M2 55.0, M3
167.7, M4 112.3 um), against 480.6 um before, with the worst slack of the whole layout unchanged
(``runs/excerpts/eco2-report-r40b.txt``). ``--only electrical,slack,frozen,equiv,structure,routing``
passed on it, with ``electrical`` 13 of 13.

Bench and mutants (r40m, ``bfc5891``)
-------------------------------------

``signoff/gse_eco2_changed.toml`` keeps every module that ECO 2 leaves unchanged, so the draw of
``make eco2-mutants`` falls on the checker, the stream unit and the ring node. On the bench of
``4d02216`` it caught 28 of 30 and 16 of 20 in control logic. Two survivors, on the dropped kernel
writes' count and the reset value of the pending kernel write, were caught by the kernel status
checks chained onto run 6. The other four change no port in any cycle (two clock-gate enables
whose registers hold anyway, the held header loaded again with the same value, and a store write
at a read address that is rewritten before it is read), which ``tb/README.rst`` argues and which
scratch monitors in all 12 runs did not contradict. At ``bfc5891`` the draw catches 29 of 30 and
17 of 20 (``runs/excerpts/eco2-mutants-r40m.txt``).

The whole sign-off (r40, ``bfc5891``)
-------------------------------------

A first start of this run at ``4d02216`` was stopped after 17 minutes, with every check so far
passing, when the kernel status checks were ready, so that the recorded bench figures would come
from the bench that lands. It decided nothing.

``signoff run signoff/gse_eco2.toml -j 8 --record`` on the layout of r40b ended in SIGNOFF PASS,
29 checks passed and 5 not applicable, in 39 minutes. ``runs/signoff.csv`` holds its figures::

    PASS  electrical   13 of 13 items passed, 271 s
    PASS  slack        42 of 42 items passed, 277 s
    PASS  frozen       18 of 18 items passed, 326 s
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF PASS gse_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

============================== ==================== ==================
Figure                         Release 2.0 (r37)    ECO 2 (r40)
============================== ==================== ==================
cells added, moved, removed,   .                    0, 0, 0, 0
resized
nets rerouted                  .                    39
setup at SS, func              +46.8 ps             +46.8 ps
hold at SS, FF                 +12.6, +3.8 ps       +12.6, +3.8 ps
setup at SS, shift             +830.0 ps            +830.0 ps
static IR drop                 1.47%                1.47%
standard-cell power, TT        15.87 mW             15.87 mW
placed cells                   79,665               79,665
bench tile, slot growth        30,959 cycles        30,959 cycles, 69
mutants, default draw          .                    30 of 30, 17 of 20
============================== ==================== ==================

The own checks of the ECO layout (``make eco2-checks``) passed at ``4d02216``: clock slew 36.8 ps
at SS and 26.8 ps at FF, the trunk report, the scan shift of 17 chains (chain 12 has 745 flops),
1,304 hold cells with the 17 used spares counted as design cells, the floorplan check with 767
spare cells left, the views and their check (34 arcs within 2.0 ps), and the mask list (7 of 43
layers changed, M1 to M4 and V1 to V3). The faulted inputs of the used-spare and mask-list checks
each failed (``make eco2-spare-faults eco2-mask-faults``).

800 MHz (r40c)
--------------

``make eco2-signoff-800`` timed the same layout at 1250 ps, with ``slack`` 42 of 42, setup
+230.2 ps at SS and hold +3.8 ps, as release 2.0 in r37b::

    figures: period_ns=1.25 setup_slack_ns=0.23017 hold_slack_ns=0.003816

Not checked
-----------

The 800 MHz run times only the core clock's period; every other check rests on r40. The DRC deck
ran on its default draw of windows, and the windows that hold the used spares were not
confirmed to be among them.
