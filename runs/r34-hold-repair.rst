Hold repair at the fast corner's own derates (r34)
==================================================

The flow repairs hold twice, behind the clock tree on placement estimates and
again on global routes, with the slow and fast corners in one session and a
margin of 5 ps (``hold_margin``). Run r27 found that on release 1.1 every
buffered flop D pin kept at least 13.6 ps of hold at FF after extraction, with
a median of about 34 ps. The hold buffers sit on paths that the core clock of
1066.667 ps makes critical for setup, so we looked for the cause first.

We built the block at the new period in a worktree of ``1c074bd`` (r34a) and
timed the same routed netlist under one setting after another. The hold
buffers of r34a delay 1,043 flop D pins. In the final timing at FF these keep
at least 13.6 ps and 32.7 ps in the median, as r27 found for release 1.1.

Where the slack goes
--------------------

The table gives the hold slack at FF of a sample of those pins, in ps. Every
column times the routed netlist of r34a.

====== ====================================================================
Column Setting
====== ====================================================================
A      as the flow times it: both corners, the slow corner's derates,
       placement estimates, ``scan_en`` free
B      FF alone, the slow corner's derates, placement estimates
C      both corners, the fast corner's derates, placement estimates
D      FF alone, the fast corner's derates, placement estimates
E      as D, on global routes
F      as D, on the extracted SPEF (the final timing)
G      as F, with CRPR off
====== ====================================================================

========================================================== ========== ==== ==== ===== ===== ===== ===== ====
D pin                                                      Launch        A    B     C     D     E     F    G
========================================================== ========== ==== ==== ===== ===== ===== ===== ====
``u_ring.u_kernel_sender.bundle[61]``                      input port  8.6  8.9  14.5  14.8  13.2  13.6 13.6
``u_stream.u_loader.write_data[30]``                       input port 18.7 20.0  31.7  33.0  34.8  31.5 31.5
``u_stream.u_checker.beat_data[21]``                       input port 19.3 20.6  32.4  33.6  32.2  31.6 31.6
``u_stream.u_loader.write_data[1]``                        input port 16.7 17.9  29.7  30.9  30.5  32.2 32.2
``u_stream.u_ghost.c_word[39]``                            flop       21.9 21.9  25.3  25.3  23.6  24.3  0.0
``u_engine.u_search.g_channel[3].u_channel.sample[2][17]`` flop       19.7 19.6  26.3  26.2  25.1  24.4  9.2
``u_link.u_status_sender.bundle[86]``                      flop       22.5 22.6  27.0  27.0  27.6  27.8  6.4
``u_engine.u_search.g_channel[0].u_channel.sample[6][27]`` flop       25.5 25.4  31.8  31.7  31.4  30.5 15.3
``u_engine.u_cube.g_bank[4].u_bank.read_data[75]``         SRAM       90.3 90.3 100.6 100.6 102.0 100.0 92.4
least of 1,043                                                         8.6  8.9  14.5  14.8  13.2  13.6 -6.9
median of 1,043                                                       24.5 25.1  33.3  33.7  33.3  32.7 20.1
========================================================== ========== ==== ==== ===== ===== ===== ===== ====

Only the derates move the slack much. The constraints pick their derates by
the sign-off role, which the flow's sessions do not set, so the clock-tree and
routing stages time FF with the late cell derate of SS (1.12, aging included)
where the sign-off uses 1.05. On the capture clock of a hold check that takes
7% more delay, less the part that CRPR gives back on the common branch. Pin by
pin, the fast corner's derates add 6.4 ps in the median (2.5 to 14.4 ps) on the
extracted wires. The worst path into
``u_engine.u_search.g_channel[3].u_channel.sample[2][17]`` shows it::

    flow (A)   255.5 capture clock   8.0 uncertainty   -21.7 CRPR   19.7 slack
    final (F)  249.4 capture clock   8.0 uncertainty   -15.2 CRPR   24.4 slack

The other candidates do not account for the surplus:

* Loading both corners in one session changes nothing here (columns C and D
  differ by 0.0 ps in the median, 1.3 ps at most). The design has no divided
  or generated clock, so no latency can mix corners.
* The wires move single pins by up to 10 ps, either way, but the median by
  only 0.6 ps from placement estimates or global routes to the SPEF. The
  capture clock comes out 3.6 ps earlier on the estimates than on the SPEF in
  the median (8.8 ps at most).
* CRPR is on in the flow's sessions. Right after the repair behind the tree,
  its buffered D pins keep at least 5.1 ps in its own view, and -21.2 ps
  with CRPR off.
* The hold uncertainty of 8 ps appears once in each check, and the repair
  behind the tree stopped at a worst slack of 5.2 ps in its own view, right
  at the margin.

The rest of the surplus is the repair's own. Behind the tree the layout tool
pads ends that meet the margin only narrowly. With the hold buffers of that
stage taken out again, 364 of the 754 D pins that it had buffered met 5 ps at
both corners already, in its own view. Of all flop D pins it buffered 98% of
those with 5 to 7 ps of hold, 47% at 9 to 11 ps, 4% at 17 to 19 ps and none
from 19 to 25 ps. Of the 364, 108 take SRAM read data with over 40 ps of
hold, and why those were buffered was not looked into. On global routes
the repair found no end under the margin and still added 770 buffers::

    [INFO RSZ-0033] No hold violations found.
    [INFO RSZ-9495] 678 endpoints meet hold too narrowly for coupling and variation. They are
    padded for up to 0.6 % of the area (3 % under skew on purpose); ...
    [INFO RSZ-0032] Inserted 770 hold buffers.

A hold buffer (``BUFx2_ASAP7_75t_R``) adds about 12 ps at FF, so a pin that
needed a little delay can end a whole buffer past the margin. Pins that missed
and got one buffer kept 12.6 ps over the margin in the median.

Change
------

``set_fast_corner_derates`` in ``flow/settings.tcl`` puts the fast corner's
cell derates on the cells of the fast libraries. In the layout tool such a
derate binds only where the fast corner is timed. In a session of both
corners, a derate of 1.05 on the fast cells moved hold at FF exactly as the
fast corner's derates on the whole design do and left SS as it was, and one
of 1.20 on the slow cells moved only SS. The clock-tree stage calls the procedure after it reads the constraints
behind the tree, and the routing stage after its own read, so the repairs of
both stages time FF with its own cell derates. The SRAM views serve both
corners and keep the derates of the constraints, which act on their data
paths only. The procedure stops the stage if no fast library is loaded, since
an empty list would put the derates on the whole design. A session with only
the slow libraries was refused.

The layout was built again from the floorplan, since the settings changed
(r34b). Placement came out the same (DEF ``ec065a12`` in both runs). Both runs
used the constraints as they stood in the worktree, with the ring side of
``scan_en`` on an input delay of its own (not committed, SDC ``c7d248ac``).

======================================== =============== ===============
Figure                                   before (r34a)   after (r34b)
======================================== =============== ===============
hold buffers                             2,307           1,351
of them behind the clock tree            1,535           847
of them on global routes                 772             504
of them on flop D pins only              1,702           1,016
flop D pins behind hold buffers          1,043           633
hold at FF of those pins, least, median  13.6, 32.7 ps   11.0, 23.3 ps
hold at SS of those pins, least, median  21.5, 68.2 ps   19.5, 50.0 ps
hold WNS at SS, FF                       +12.4, +9.5 ps  +12.0, +7.4 ps
setup WNS at SS                          +44.0 ps        +47.4 ps
setup WNS at FF                          +224.2 ps       +224.3 ps
cells, macros included                   90,844          87,717
======================================== =============== ===============

Hold buffers are counted by ``scripts/hold_cells.py``, WNS by the final
timing's ``final:`` lines, and cells in the final netlist, which leaves out
fill and taps.

What is left and what was not run
---------------------------------

The padding remains. We repeated the repair behind the tree in sessions on
the clock-tree database of r34a, with its hold buffers taken out: it added
1,519 buffers as the flow sets it up, 859 with the fast corner's derates, and
647 with those derates and the layout tool's own switch that keeps nothing in
hand at ends that meet the margin. On global routes, from the clock-tree
database of r34b, the same switch took the repair from 521 buffers to none.
The switch is the tool's own, so it would belong in ``tools/``. A margin just
under 0, which the tool documents against the padding on global routes, still
padded behind the tree (1,241 buffers against 1,030 with the switch at 5 ps)
and gives up the margin, so it was not taken.

The sign-off's slack check passed on the layout of r34b (r34c, ``signoff run
signoff/gse.toml --only slack -j 3``), 42 of 42 items in both modes::

    hold/func/SS   0.014496 ns, ...g_bank[4].u_bank.u_memory.u_ram/rd_out[39] to ...read_data[39]/D
    hold/func/FF   0.007211 ns, ...g_bank[5].u_bank.read_data[92]/QN to ...read_data[55]/SI
    setup/func/SS  0.058503 ns

The runs were the flow's own (``make final``, 3 threads), layout sessions in a
scratch folder and that one check. No whole sign-off ran, and the layout of
r34a was not signed off. The timing of column F is that of
``flow/final_timing.tcl``. The hand-off views were not built, and ``make ci``
was not run.

Taken into the main flow (r35)
------------------------------

The main flow had meanwhile stopped buffering in the setup repair behind the
tree (r31e), so the change was tried there again, from the same placement
(+43.8 ps), in three steps at 8 threads.

============================= ========== ============ ============ ==========
Figure                        r31f       r35a         r35b         r35c
============================= ========== ============ ============ ==========
fast corner's derates         no         yes          yes          yes
hold repair keeps setup       no         no           no           40 ps
margin in hand
tool's switch against padding no         no           yes          no
setup behind the tree, ps     +53.1      +18.7        +55.8        +49.1
global-route setup WNS, ps    +39.4      -28.4        -4.1         +48.1
final timing SS setup, ps     +38.3      -20.3        +18.5        +48.3
final timing hold SS/FF, ps   11.6/9.7   14.9/7.6     2.8/3.3      6.5/7.6
hold cells (scripts)          2,364 (e)  1,437        665          1,454
placed cells                  78,128     85,189       79,691       80,457
============================= ========== ============ ============ ==========

With the right derates the hold repair behind the tree sized 69 cells on paths
that had setup to spare and took the stage from +54.9 to +18.7 ps, and routing
could not win it back (r35a). The tool's switch against padding left hold at
2.8 ps in the final timing, under the 5 ps margin, so it was dropped (r35b).
With the hold repair told to keep the setup margin of 40 ps in hand, the
stage ended at +49.1 ps and the final timing at +48.3 ps, with 1,454 hold
cells against 2,364 in r31e (r31f's netlist was not kept) (r35c). The sign-off's ``--only slack,electrical``
on r35c passed both: setup at SS +55.4 ps, hold +5.3 ps at SS (``res_out_tready``
into ``tile_sent``) and +7.6 ps at FF.
