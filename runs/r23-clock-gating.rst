Inferred clock gates and the power goal (r23)
=============================================

After r22 the cells met their goal, but the standard cells still drew
15.6 mW, and flops and clock tree were 9.8 mW of it (``r21``). Run r23 lets
synthesis turn register enables into clock gates and then works on the trees
below them. All runs go from synthesis to extracted timing. Power is the
sign-off's (``--only power``, TT, workload activity), counted as the goal
counts it: clock, sequential and combinational power together.

Synthesis
---------

Synthesis inferred nothing at first (``SEQ-011``, no enable can be taken). The
two crossing bounds of the constraints start at every register of a clock, so
every enable lay on an exception path and kept its multiplexer. The synthesis
script drops the two bounds for synthesis alone (``tools/README.rst``); layout
and sign-off keep them. Synthesis then gave 499 gates for 7,320 bits, in
groups of 8 to 16 bits, 488 of them behind a unit gate:

============================================ ============ ============
Figure                                       release 1.0  r23
============================================ ============ ============
synthesized cells                            65,429       57,176
synthesized area, macros included            21,568 um2   20,845 um2
standard-cell area with scan, floorplan      10,079.8 um2 9,356.4 um2
die                                          233.928 x    230.364 x
                                             194.940 um   191.970 um
============================================ ============ ============

The floorplan's cell area fell by 7.2%, so the outline was derived again by
its rule (1.2 wide to tall at 52.0%), and the floorplan script laid the
regions out on it. The core is 187.65 um tall, too low for the north strip, so
the top bank row now starts on a row below the core's north edge. The die is
44,223 um2 against the goal of 45,610.

The equivalence check now reads the synthesis hints with the gates taken as
enables. The sign-off's equivalence, RTL, structure and crossings checks
passed on the netlist of r23e (``--only``, 6, 7, 7 and 6 items). The scan
stitch now finds 111 synchronizer first stages in place of 8, since capture
registers that lost their multiplexer take their data straight from the other
clock's flop. No chain ends on one.

Clock tree
----------

The clock-tree stage traces gates through gates, copies the inner gates by
region and builds their trees first (r23a). Under each inferred gate the tree
builder put a root buffer of the tap's size, which is clocked whenever the gate
is open. Run r23c lets a gate whose registers lie within one cluster's span
drive them itself, sized up to ICGx5 and placed at their centre, and gives it a
tree only if its registers would see more than 30 ps (r23c) or 35 ps (r23d).
Run r23e is r23d built from the main line at 8 threads, bit for bit the same
layout. Run r23f raised the tree's own slew aim from 30 to 34 ps.

============================= ========= ========= ========= ========= ==========
Figure                        r23a      r23b      r23c      r23d, e   r23f
============================= ========= ========= ========= ========= ==========
setup margin of the repairs   10 ps     40 ps     40 ps     40 ps     40 ps
gates without a tree          0         0         155       358       358
cells after routing           78,311    78,300    78,101    77,682    77,040
clock buffers                 1,994     1,994     1,749     1,546     1,400
hold buffers                  2,534     2,507     2,544     2,273     1,832
setup WNS at SS, flow         +156.2    +144.9    +148.5    +120.0    +182.5
clock skew SS / FF, own       n. m.     61.9/39.2 83.4/54.5 82.4/49.0 61.9/36.5
largest clock slew at SS, own n. m.     32.5 ps   34.4 ps   37.0 ps   44.0 ps
standard-cell power           13.69 mW  n. m.     13.43 mW  13.32 mW  12.85 mW
============================= ========= ========= ========= ========= ==========

Cells are those of the final DEF with the 11 macros. The skew and slew are
those of ``scripts/clock_skew_report.tcl`` on the extracted layout. Run r23a
was also given to the sign-off (``--only slack,clocks,electrical,power``): all
passed, setup +162.0 ps at SS, hold +9.6 ps.

A trial of power recovery on the global routes of r22b (``repair_timing
-recover_power 100`` with the 40 ps setup margin, exp7, not kept) ended with
98,734 instances against 96,227 before it and setup at -32.2 ps on the
estimates, so it was not pursued.

Run r23f met the power goal but broke the clock transition limit, at 44.0 ps
on the clock pin of a gate copy at SS, so it is not taken. The layout of the
release is r23e.

Power
-----

By group, from the sign-off's instance table of r23e:

================================= ====== ======== ========
Group                             Cells  1.0, mW  r23e, mW
================================= ====== ======== ========
flops                             12,282 5.19     4.12
clock tree buffers                1,546  4.60     4.15
electrical repair buffers         14,648 0.27     2.45
placer and setup repair buffers   398    2.88     0.01
synthesis logic                   29,318 1.36     1.53
synthesis buffers and inverters   13,761 0.38     0.55
hold buffers                      2,273  0.36     0.26
clock gates                       564    0.03     0.26
other                                    0.10     0.11
total                                    15.28    13.32
================================= ====== ======== ========

The goal of 12.5 mW was missed by three different attempts: repairs on
forecast wires (r22a, 15.57 mW, since the slew buffers sit on the same busy
nets), inferred clock gates (r23a, 13.69 mW), and gates that drive their
registers themselves (r23d, 13.32 mW). What limits it: 4,847 flops without an
enable (the search pipeline and its delay lines) are clocked on every cycle of
the search, the clock tree's buffers are sized for a 30 ps aim under the 40 ps
limit, which a 34 ps aim breaks, and the 75 ps transition limit puts 14,648
buffers on the busy outputs of the magnitude and lane adders (``r21``). The
goal therefore keeps its figure with no bound.

Not run here: the whole sign-off, which the record run r24 and the release
run make on r23e.
