Where release 1.0 spent its cells and power (r21)
=================================================

Release 1.0 (commit ``0b12867``, run r19) routed 112,111 standard cells
against 65,429 from synthesis, and its standard cells draw 15.3 mW at TT on
the workload. Setup slack was +223.8 ps at SS, far more than the period needs.
This record finds out which step added the cells and why, and sets the plan of
fixes that the runs after it carry out. The cell counts come from
``scripts/repair_census.py`` on the DEF and netlist of each stage of the r19
build, and the power from the same script on the sign-off's table of instance
power.

Cells by step
-------------

=============================== ========== ========== ========== ==========
Cells named by                  floorplan  placement  clock tree routed
=============================== ========== ========== ========== ==========
synthesis, logic and buffers    53,117     48,933     48,514     48,514
synthesis, flops and named      12,312     12,314     12,331     12,331
placer and setup repair         0          38,152     35,614     35,614
electrical repair               0          1,550      1,419      1,514
logic rebuilt by repair         0          2,199      2,273      2,273
port buffers                    0          507        500        500
hold buffers                    0          0          7,114      8,980
clock tree and trunk            0          0          1,244      1,244
scan_en tree                    0          0          1,152      1,152
total, with the 11 macros       65,429     103,655    110,161    112,122
=============================== ========== ========== ========== ==========

Placement added 38,226 cells. The placement log shows where they come from::

    [INFO GPL-0107] Timing-driven: repair_design delta area: 2439.963 um^2 (+24.43%)
    [INFO GPL-0107] Timing-driven: repair_design delta area: 156.720 um^2 (+1.26%)
    [INFO RSZ-0059] Removed 5196 buffers.
    [INFO RSZ-0040] Inserted 7750 buffers.
    [INFO RSZ-0051] Resized 21646 instances: 5936 up, 0 up match, 5609 down, 10101 VT

The timing-driven placer repairs its own cells twice, the first time at a
density overflow of about 0.45, and keeps what it adds. Setup repair then
adds 7,750 buffers and removes 5,196. Run r10 had shown that dropping the
placer's repair alone gives the cells back to setup repair (23,205 buffers).

The reason for that is in the wire estimate. Every repair read the platform's
one wire value (32 ohm and 0.17 fF a micron), while the routed nets lie mostly
on M4 to M7 at 12 to 20 ohm a micron. Setup read -13.1 ps after the clock tree
and -11.0 ps on global routes, and +190.8 ps after extraction (+223.8 ps in the
sign-off), so repair bought about 200 ps that the routed design did not need.

Buffered nets by kind
---------------------

Each repair buffer is traced up to the cell or port that drives its tree. The
span is that of the driver and the pins that the tree feeds, on the placement,
and the layers are those of the routed tree.

=========================================== ====== ======== ====== ======== ===============================
Kind                                        Nets   Buffers  Sinks  Span, um Routed wire by layer
=========================================== ====== ======== ====== ======== ===============================
other nets (within a unit)                  13,074 25,697   4.0    19.4     M2 12, M3 21, M4 19, M5 22,
                                                                            M6 18, M7 8 %
broadcast enables and selects (32 or more)  490    4,785    74.7   71.6     M2 17, M3 34, M4 22, M5 14 %
read buses from the banks                   1,204  3,624    13.4   49.9     M3 23, M4 19, M5 24, M6 15 %
ports and scan inputs                       357    1,949    37.9   6.3      M3 28, M4 17, M6 19 %
write data and addresses into the banks     688    1,073    3.0    60.2     M2 28, M4 24, M6 25 %
=========================================== ====== ======== ====== ======== ===============================

Most buffers sit on short nets inside the units, not on the long nets between
the channels and the centre. We found the limit behind them by placing the
same floorplan with the placer's repair off and the estimates taken from the
extraction rules (trials exp2 and exp3, not kept), and listing the drivers that
break a limit before the electrical repair. There were 10,720 slew violations
and no capacitance or fanout violation worth the name. By driver cell:

========= ============ ====================================================
Driver    Violations   Why
========= ============ ====================================================
FAx1      3,648        the only full adder, weak, in the magnitude and lane
                       sums; one load breaks 75 ps at SS
INVx1     2,308        synthesis inverters, mostly on adder outputs
SDFHx1    1,380        scan flops, whose QN also feeds the next SI
others    3,384        small gates, 354 of them AO32x1
========= ============ ====================================================

The electrical repair then added 16,308 buffers for the 75 ps transition
limit, which is the specification's. Barring FAx1 in synthesis removes the
cause but is not taken: the netlist grows from 65,429 to 72,992 cells and
from 21,568 to 22,407 um2, which is 9.4% of the standard-cell area, and the
outline rule allows 1%.

Crosstalk
---------

The router's repair buffers against crosstalk, which no limit of the
specification asks for, on two classes of net: nets into set or reset pins and
into macros, and nets that switching neighbours could flip once timing windows
are known. The second class needs the router's sign-off aim, which the flow
does not set. In release 1.0 the first class found 2 nets::

    [INFO RSZ-9970] Found 2 net(s) ahead of set or reset pins or into blocks that switching neighbours could flip.

With these cures off (trial exp4) the placement had 82,389 cells against
82,265 with them, within the scatter of the repair. We keep them: they cost a
few cells and protect the reset and macro nets. The message about 1,097 nets
that meet their limits "too narrowly for what routing may add" is the slew
margin of the electrical repair, not crosstalk.

Hold buffers
------------

=========================== ====== ==========================================================
Pin kind                    Count  Cause
=========================== ====== ==========================================================
SRAM inputs                 3,959  every input needs 55 ps of hold at FF, and the macro was
                                   clocked with the registers beside it, whose clock-to-QN
                                   is 25 to 30 ps (the rest of the 63 ps with uncertainty)
scan inputs                 3,012  chain neighbours on different clock leaves, up to 52 ps of
                                   skew against a 31 ps clock-to-QN (run r20)
flop D pins                 1,124  short paths between registers of different leaves and gate
                                   copies, against 8 ps of uncertainty
output ports                289    outputs budgeted at 0 ps of hold from the mean clock
logic and mixed             596
=========================== ====== ==========================================================

Standard-cell power by group
----------------------------

=================================== ====== ========
Group                               Cells  mW at TT
=================================== ====== ========
flops                               12,282 5.19
clock tree buffers                  1,244  4.60
placer and setup repair buffers     35,614 2.88
synthesis logic                     34,738 1.36
synthesis buffers and inverters     13,778 0.38
hold buffers                        8,980  0.36
electrical repair buffers           1,514  0.27
logic rebuilt by repair             2,273  0.14
port buffers, clock gates, scan_en  1,688  0.10
total                                      15.28
=================================== ====== ========

Flops and the clock tree take 9.8 mW. Every flop is clocked on every cycle in
which its unit's gate is open, and 7,425 of the 12,282 flops are enable flops
whose multiplexer holds the old value. The gate of a unit opens for its whole
phase, so these flops are clocked for nothing most of the time.

Plan of fixes
-------------

============================================================ ======================================
Fix                                                          Expected gain
============================================================ ======================================
estimates from the extraction rules in every repair          most of the 23,000 setup buffers
the placer keeps none of its own repairs                     the 24% of area at high overflow
SRAM clocks ahead of their launching registers, 50 ps at FF  most of the 3,959 SRAM hold buffers
chains stitched again along the clock tree (r20)             most of the 3,012 scan hold buffers
clock gates inferred for enable groups of 8 bits or more     7,000 multiplexers, and clock and flop
                                                             power of gated groups, 2 to 3 mW
setup margin of the repairs raised to leave 25 ps at SS      none: keeps the goal
============================================================ ======================================

Repeaters of a planned strength on the long bank-to-centre nets are not
taken: the read buses and write paths hold 4,697 of the buffers, and after the
estimates change they stay for slew, not for length. Sizing drivers before
buffering does not apply to FAx1, the largest group. Moves from SLVT to LVT
or RVT save little at TT, since the standard cells leak 0.30 mW in all.

Not measured here: the power of the trial placements, which were not routed.
