Static drop and clock skew of release 1.1 (r27)
===============================================

Release 1.1 left two figures unexplained. The static drop rose from 1.67% to
2.61% on VDD, and the clock skew from 34 to 73 ps. Run r27 measured both on the
routed layout of release 1.1 (DEF ``06bd1b64``) and on release 1.0 rebuilt
from ``0b12867``. Nothing in the design, the grid or the flow was changed.

Static drop
-----------

The grid is the same in both releases. Its M7 straps come in VSS and VDD pairs
every 43.2 um, counted from the core's west edge (``strap_m7`` in
``flow/settings.tcl``), and a pair is only laid if it fits inside the core. The
M8 straps reach the cells only through M7, since the vias go M8 to M7 to M6.
On the core of release 1.0, which ends at x = 231.77 um, the sixth pair stood
at x = 229.0 and 230.0 um, right over the target list's SRAM
(``u_stream.u_targets.u_list.u_ram``, x = 215.0 to 231.8 um). The core of
release 1.1 ends at x = 228.20 um, so that pair no longer fits and the last one
stands at x = 185.8 and 186.8 um. The M9 and M8 straps east of it still exist
but have no M7 below them, and the whole south-east corner, with the target
list's SRAM (1.65 mW in the analysis) and the cells around it, is fed along
the 0.288 um M6 straps from 41 um away. The SRAM's supply pins, its M4 bars,
and the M5 straps and vias over them are the same in both releases.

The sign-off's own solver output shows it. The east M9 strap (x = 226.8 um)
carried 4.35 mA of VDD in release 1.0 and 0.003 mA in release 1.1, and the M6
straps south of y = 26 um carry 1.78 mA past x = 195 um, against
0.15 mA before. The drop at the target list's SRAM went from 5.8 to 18.3 mV,
while the rest of the block moved by about 1 mV. Release 1.0's worst point was
the kernel memory in the centre, which only rose from 11.7 to 12.9 mV.

.. image:: ../doc/images/ir_drop_1.0_1.1.png
   :width: 640
   :alt: VDD drop of releases 1.0 and 1.1

The map shows the worst VDD drop in each 1 um square (runs r27b and r27a),
with each SRAM as a framed square of its own drop and the VDD M7 straps as
dotted lines. It was drawn by ``scripts/ir_drop_map.py`` from the two sign-off
folders.

To check the remedy, we built a trial of release 1.1 with one more M7 pair,
set 10.8 um inside the core's east edge as the first pair is inside its west
edge (r27c). It is one more ``add_pdn_stripe`` on M7 in ``flow/pdn.tcl``, with
the offset taken from the core width, and it lays the pair at x = 216.3 and
217.4 um, from the south edge up to the keep-out at y = 165 um. Spreading six
pairs evenly over the core instead would put one within 1 um of the clock
trunk at x = 93.3 um.

================================= ================= ================= =================
Figure                            1.0 (r27b)        1.1 (r27a)        1.1 trial (r27c)
================================= ================= ================= =================
core, x range (um)                2.16 to 231.77    2.16 to 228.20    2.16 to 228.20
M7 pairs, the east-most (x, um)   6, 229.0 / 230.0  5, 185.8 / 186.8  6, 216.3 / 217.4
M7 to M8 via arrays, each net     53                45                53
VDD drop, worst                   1.67%, 11.7 mV,   2.61%, 18.3 mV,   1.82%, 12.7 mV,
                                  kernel memory     target list       kernel memory
VSS drop, worst                   1.58%, 11.0 mV    2.59%, 18.1 mV    1.72%, 12.0 mV
VDD drop at the target list SRAM  5.8 mV            18.3 mV           5.9 mV
VDD through the M9 strap at 226.8 4.35 mA           0.003 mA          2.37 mA
left to the chip, VDD and VSS     1.33%, 1.42%      0.39%, 0.41%      1.18%, 1.28%
power at TT, workload             65.0 mW           63.3 mW           63.2 mW
================================= ================= ================= =================

The sign-off's verdict line and the items of its report.json::

    r27a  PASS  ir  2 of 2 items passed, 829 s
          drop/VDD  2.6083 % (at most 3), 18.3 mV at u_stream.u_targets.u_list.u_ram (219.824, 12.96)
          drop/VSS  2.5903 % (at most 3), 18.1 mV at u_stream.u_targets.u_list.u_ram (219.824, 12.576)
    r27b  drop/VDD  1.6719 % (at most 3), 11.7 mV at u_engine.u_kernel.u_memory.u_ram (94.652, 88.32)
    r27c  drop/VDD  1.8167 % (at most 3), 12.7 mV at u_engine.u_kernel.u_memory.u_ram (93.302, 95.856)
          drop/VSS  1.7204 % (at most 3), 12 mV at u_engine.u_kernel.u_memory.u_ram (93.302, 95.472)

The pair costs about 26 of the 3,532 M7 tracks across the core (0.064 um
pitch), over 162 um of the east region's height, and 8 more M7 to M8 and 31
more M6 to M7 via arrays on each net. In release 1.1 that strip held M7 wire of
15 nets, most of them clock nets of inferred gates. The trial routed with 0
router markers and 0 antenna violations, and its global route left 51 gcell
edges over capacity (53 in release 1.1). Its layout is not that of release 1.1
with a strap added, since placement already came out differently (setup
+47.5 ps at placement against +80.9 ps), so its timing and cell figures only
show that the change closes. The flow's reports gave +129.5 ps of setup at SS
and +8.9 ps of hold at FF (+120.0 and +8.8 ps for release 1.1), 79,741 placed
cells (77,671) and 2,276 hold buffers (2,273).

Clock skew
----------

The sign-off's ``clock_skew_ns`` is the spread of the register clock arrivals,
each taken midway between early and late, with the SRAMs and clock gates left
out, and it is the largest over modes and corners. The SRAMs' clock lead
therefore takes no part in it. The 72.6 ps of release 1.1 is the SS session,
and the sign-off's own sessions of run r27d give 72.6 ps at SS, 51.6 ps at TT
and 42.0 ps at FF.
``scripts/clock_pairs.tcl`` finds the same 72.6 ps at SS on the routed
database (42.4 ps at FF), and ``scripts/hold_pairs.py`` sorts its tables.

The two ends are not a launch and capture pair, since no path joins them.

================ ============================================= =============== ============================================
End              Flop                                          Midway, SS      Clock path below the tap
================ ============================================= =============== ============================================
earliest         ``u_engine.u_subtract.amplitude[33]``         358.0 ps        centre tap, subtract unit gate's copy
                                                                               ``u_cell_centre``, five tree buffers
latest           ``u_engine.u_search.g_channel[2]``            430.6 ps        channel B tap with three tap delay buffers,
                 ``.u_channel.column_start[1][5]``                             search unit gate's copy ``u_cell_channel_b``,
                                                                               three tree buffers, inferred gate
                                                                               ``clockgate$_190`` and its root buffer
================ ============================================= =============== ============================================

The earliest 1% of the flops (119, below 361.9 ps) all hang on the subtract
gate's centre copy, one gate below the tap. The latest 1% (119, above
414.8 ps) all hang on inferred gates below the channel B copies of the search
and cube units' gates. At the very end are ``clockgate$_189``, ``_190``,
``_192`` and ``_193``, which the clock-tree stage first made gates that drive
their 16 flops themselves and then gave a one-buffer tree for their slew
(28 gates in all). That tree is built after the trees above, so the outer tree
does not count its 22 ps. By depth, the mean arrival at SS is 379.3 ps for the
4,815 flops on a tree one gate below the tap, 387.9 ps for the 4,564 flops on a
gate that drives them itself two gates below, and 389.7 ps for the 2,310 flops
on a tree two gates below. Release 1.0 had no inferred gates. Its sign-off
spread is 34.2 ps at SS (r27g, as in r19), from
``u_engine.u_search.best_sample[29]`` to
``u_engine.u_search.g_channel[3].u_channel.sample[2][25]``, both on copies of
the search unit's gate. The script gives 31.5 ps there, since the flow's
extraction puts that last flop 3.4 ps earlier than the sign-off's own does.

On real paths the skew is smaller. Over the worst hold path into each flop D
pin, capture less launch midway arrival lies between -41.2 and +48.7 ps at SS,
with a median size of 6.8 ps. The largest late capture is from the search
channel's magnitude flops under ``u_cell_centre`` into its ``column_start``
flops on ``clockgate$_193``, and those paths keep 59 ps of hold slack at SS.

Hold buffers
~~~~~~~~~~~~

Each of the 1,824 hold buffers that delay only flop D pins was traced to its
D pins (979 pins, 1,830 buffer and pin pairs), and each D pin was sorted by
the clock sources of its worst hold path at FF, the hold corner. The hold skew
is the capture clock delay less the CRPR credit less the launch's early
arrival, as the check sees it. The midway difference is the plain difference
of the two arrivals.

=============================== ======= ======= ========== ========== ==========
Launch to capture               Buffers D pins  Hold skew  Midway     Hold slack
                                                           difference now
=============================== ======= ======= ========== ========== ==========
input port into a gated flop    948     248     (input)    (input)    35 to 43
to or from a flop that its      558     491     12 to 21   -2 to +5   29 to 37
gate drives directly
gate tree to another gate's     206     179     16.9       0.2        34.3
tree
ungated tap tree to a gate tree 18      11      27.5       10.7       34.6
SRAM read data to its flops     100     50      98 to 105  88 to 95   111 to 113
=============================== ======= ======= ========== ========== ==========

Skews, differences and slacks are medians in ps. The largest single sources are
``tile_in_tdata`` into the loader's gate copy ``u_stream.u_loader.u_gate.u_cell_west``
(557 buffers, four to six on each of 129 pins) and ``det_in_tdata`` into
``clockgate$_35`` to ``_38`` (240 buffers).

The 72.6 ps spread itself costs few of them. Flop-to-flop buffers sit where
launch and capture hang on different gates, and there the CRPR credit ends at
the tap or the unit gate, and the 5% early and late derates on the rest give
12 to 21 ps of hold skew at FF with the arrivals themselves within 5 ps. With
the inferred gates and their copies, 556 gates and taps now drive flops
against 41 in release 1.0, and the worst hold path of 7,519 flop D pins
crosses from one of them to another (3,233 in release 1.0). The port buffers
come from the inputs' minimum delay of 0 from the mean clock arrival, taken at
a reference flop's early arrival against the capture flop's late one (for
``tile_in_tdata[4]`` at FF 220.0 against 252.9 ps, with 8 ps of uncertainty
and 5 ps of hold). The SRAM buffers come with the clock lead, since each bank
now leads its own read flops by about 90 ps at FF. Every buffered D pin now has
at least 13.6 ps of hold at FF (median about 34 ps) against the flow's 5 ps
margin, so the repair bought more delay than the final timing needs. Why it
did was not looked into.

==================================== ================== ==================
Figure                               1.0 (r27b, e, g)   1.1 (r27a, d, e)
==================================== ================== ==================
clock skew, sign-off, SS, TT, FF     34.2, 27.9, 30.4   72.6, 51.6, 42.0
clock skew, script, SS and FF        31.5, 26.7         72.6, 42.4
port skew, sign-off                  13.9               23.7
gates and taps that drive flops      41                 556
worst hold paths into flop D pins,   6,938, 3,233       813, 7,519
within one leaf and across gates
hold buffers on flop D pins          1,124              1,824
of them on input ports               738                948
of them flop to flop                 386                782
of them after SRAM read data         0                  100
==================================== ================== ==================

The three shares count a buffer once for each D pin that it delays, which
comes to 1,830 in release 1.1.

Runs
----

All runs used at most 4 threads, one sign-off run at a time. Between
``c72d764`` and ``ac6a3fd`` the main line changed only the ECO's files, its
Makefile targets and the tool notes, which none of these runs read.

===== ======= ===============================================================================
Run   Commit  What, and where its output went
===== ======= ===============================================================================
r27a  c72d764 ``signoff run signoff/gse.toml --only ir --out /var/cache/gse-analysis/so-ir-1.1
              -j 4`` on the layout of release 1.1 in ``build/final``, which runs the workload
              simulation and power first: PASS, 2.61% and 2.59%
r27b  0b12867 release 1.0 in a clone with ``build/`` a link to an empty folder,
              ``make NUM_THREADS=4 final``: DEF ``319b1f76``, GDS ``272fa61e``, netlist
              ``27d55e8b``, the layout of r19. Then ``--only ir --out
              /var/cache/gse-analysis/so-ir-1.0 -j 4``: PASS, 1.67% and 1.58%
r27c  c72d764 trial: a clone with one more M7 pair in ``flow/pdn.tcl`` (not committed),
              ``make NUM_THREADS=3 final`` from release 1.1's synthesized netlist, DEF
              ``9b61b13e``, then ``--only ir --out /var/cache/gse-analysis/so-ir-trial -j 4``:
              PASS, 1.82% and 1.72%
r27d  3620099 ``--only clocks --out /var/cache/gse-analysis/so-clocks-1.1 -j 4`` on release
              1.1: PASS, skew 72.6 ps, port skew 23.7 ps, clock slew 25.6 ps at TT
r27e  ac6a3fd this record's ``scripts/clock_pairs.tcl`` in the layout tool with
              ``PAIRS_CORNER`` slow and fast, on release 1.1
              (``/var/cache/gse-analysis/pairs-1.1``) and, from the r27b clone, on release
              1.0 (``pairs-1.0``), then ``scripts/hold_pairs.py --tables FOLDER --netlist
              build/final/gse.v`` on each
r27f  c72d764 sessions of the same kind (scripts not kept) that gave the hold paths of
              ``tile_in_tdata[4]`` and the other quoted paths with ``report_checks
              -format full_clock_expanded``, and the median and range of the skew over the
              worst hold paths
r27g  0b12867 ``--only clocks --out /var/cache/gse-analysis/so-clocks-1.0 -j 4`` from the r27b
              clone on release 1.0: PASS, skew 34.2 ps, port skew 13.9 ps, clock slew 17.1 ps
===== ======= ===============================================================================

``scripts/ir_drop_map.py --run /var/cache/gse-analysis/so-ir-1.0 1.0 --run
/var/cache/gse-analysis/so-ir-1.1 1.1 --out doc/images/ir_drop_1.0_1.1.png``
drew the map.

Not checked
-----------

The trial was not signed off. Only the IR check ran on it, and its routing,
DRC, timing and power figures are the flow's own. The drop figures keep the
sign-off's assumptions (ideal supplies on the M9 pins, each SRAM's power on one
node, the assumed SRAM powers), so they compare the layouts with each other
and are not a prediction for silicon. The reason why the trial's placement
differs from release 1.1's, and why the hold repair overshoots, was not looked
into, nor the 3.4 ps by which the two extractions differ at one flop of
release 1.0.
