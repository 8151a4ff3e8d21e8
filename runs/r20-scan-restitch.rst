Scan chains along the clock tree (r20)
======================================

Release 1.0 has 8,980 hold buffers after routing, and 3,297 of them delay scan
inputs. The chains are stitched by location after global placement, before
the clock tree exists, so two neighbours in a chain often hang on different
clock leaves. A shift path is a bare wire from QN to SI, and the skew between
two leaves is more than it can hold at FF.

Run r20 stitches the chains a second time in the clock-tree stage
(``flow/scan_restitch.tcl``), once the register tree is built and the SRAMs
hang on it, and before the constraints are read again for repair. Each
domain's flops are taken in a depth-first walk of its tree from the clock
port, through the clock gates and their regional copies, with the flops of one
leaf net in nearest-neighbour order. The walk is cut into 16 core chains and
one ring chain of equal length, and no chain ends on a synchronizer's first
stage. The old links are disconnected and the 1,009 buffers and inverters that
the placement's repair had put on them are removed. The stitch at placement is
unchanged, and its DEF is bit for bit the same as before. The procs that both
stitches use now live in ``flow/scan_common.tcl``.

The log of the clock-tree stage prints one line a chain and the totals::

    scan restitch: chain  0  core_clk   744 flops   42 leaves crossed  ends on u_stream.u_targets.incoming_record\[33\]$_DFFE_PP_
    scan restitch: chain 16  ring_clk   378 flops   27 leaves crossed  ends on u_ring.kernel_pending$_DFFE_PP_
    scan restitch: 1009 buffers and inverters of the old links removed
    scan restitch: links across leaf nets 6164 before, 889 after; across parent nets 3441 before, 164 after

Results
-------

Both columns are ``make NUM_THREADS=4 cts`` from the same placed design, with
the stage writing ``build/cts/gse.v``. The hold buffers are counted by
``scripts/hold_cells.py`` on that netlist, and the slacks come from
``cts.log`` (``report_checks -path_delay min -scenes slow|fast`` and
``report_worst_slack``).

========================================== ================ ================
Figure at the clock-tree stage             before (1e5eae6) after (f6265bf)
========================================== ================ ================
chain links across leaf nets (*)           6,164            889
chain links across parent nets             3,441            164
hold endpoints failing before hold repair  2,917            1,465
hold buffers                               7,114            4,714
hold buffers at scan inputs                2,225            27
hold buffers at scan inputs and logic      275              0
hold buffers at SRAM inputs                3,347            3,326
hold buffers at SRAM inputs and logic      28               10
hold buffers at flop D pins                966              920
hold buffers at flop D pins and logic      1                0
hold buffers at logic only                 272              431
hold WNS at SS                             +10.4 ps         +20.1 ps
hold WNS at FF                             +5.3 ps          +5.9 ps
setup WNS, TNS                             -13.1, -47.6 ps  -10.2, -30.5 ps
utilization (floorplan check)              60.2%            59.8%
floorplan check, scan chains               PASS             PASS
scan shift of the netlist, 17 chains       17 passed        17 passed
========================================== ================ ================

(*) The chains of the stitch at placement, counted on the same clock tree in
the run after.

The hold buffers include 20 and 12 that the setup repair inserts before the
hold repair runs.

The setup WNS of both runs is the path from ``scan_en`` to the test enable
of a ring clock gate, which the restitch does not touch.

Shift paths
-----------

To see where the hold on SI comes from, we timed every shift path at FF on a
copy of the clock-tree database taken just before the restitch, with the
constraints and parasitics of the stage and no hold repair yet. The paths are
grouped by where the two flops hang. An SI with no flop within eight buffers
behind it is a chain head fed from its ``scan_in`` port, and before the
restitch also one link whose repair buffering was deeper than that.

=================== =============== =============== ================ ================
Link                links before    links after     worst at FF,     worst at FF,
                    (under 5 ps)    (under 5 ps)    before           after
=================== =============== =============== ================ ================
same leaf net       6,096 (0)       11,372 (0)      +13.0 ps         +13.2 ps
same parent net     2,723 (0)       725 (0)         +7.4 ps          +7.0 ps
further apart       3,441 (1,484)   164 (13)        -33.4 ps         -12.4 ps
no flop behind SI   18 (3)          17 (4)          -41.7 ps         -41.6 ps
=================== =============== =============== ================ ================

On one leaf the shift path holds by itself. The worst of them has a
clock-to-QN of 28.3 ps, an SI hold time of 7.2 ps and 8 ps of uncertainty,
and the clock reconvergence credit of 45.4 ps takes back nearly all the
difference of the early and late derates on the shared clock path (216.4 ps
at launch, 261.9 ps at capture), which leaves +13.0 ps. Across subtrees the
common path is short. The worst link before the restitch launches at
207.4 ps and captures at 271.0 ps with only 11.3 ps of credit, so 52.3 ps of
skew meets a clock-to-QN of 31.1 ps and the path misses by 33.4 ps.

The 27 hold buffers still at scan inputs sit on the 13 links where the walk
steps from one subtree to another and on four chain heads. A head is fed from
its ``scan_in`` port, whose input delay counts from the mean clock arrival
(216.9 ps at FF) while the head's clock comes at 260.4 ps with the late
derate and no credit, so the port path misses by up to 41.6 ps. These come
from the port budget, not from the order of the chains.

Open
----

The block's goal of at most 3,000 hold buffers is not reached. At the
clock-tree stage 3,326 hold buffers delay SRAM inputs, more than the goal on
their own, and the restitch does not change them. The design was not routed
after r20, so the routed count and the routed slacks are not measured. The
equivalence check and the sign-off were not run on the new netlist.
