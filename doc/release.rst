Flesherton-GSE releases
=======================

The block ``gse`` is the range-Doppler ghost suppressor, closed flat in ASAP7
on the Grade 1 setup, with two subtract lanes and eleven SRAM macros. Release
3.2 is the current hand-off: ``gse`` and the derivative ``gse_b4`` on four 256
by 256 cube banks, both with the tile-matching record as the interface now
states it and both laid out anew. Release 3.1, release 3.0 (``gse`` 2.1
rebuilt as released, and ``gse_b4``), release 2.1,
release 2.0 with ECO 2 in metal only, release 2.0, closed at 937.5 MHz, and
releases 1.2, 1.1 and 1.0, closed at 800 MHz, stay as they were released, and
the last section says how they are still rebuilt.

Release 3.2
-----------

Release 3.2 is commit ``a87163d``, signed off by run r55 (``make signoff``
from a clean clone, SIGNOFF PASS with the release bars for ``gse`` and
``gse_b4``). The run built both designs as the layouts of r53 and r54 bit for
bit and ran the project's own checks on each. After it, commit ``6360b04``
changed only how the clock tree stage writes its buffers, and both layouts
rebuilt from that stage bit for bit.

The detection checker's record of the last missed tile is now cleared when
another header is compared with a tile in flight, in both designs. In release
3.1 it lasted until a header named it, so a tile whose packet never came cost
the tile of the same number its own packet when a plain count came round
again, 65,536 tiles later (the interface's "Tile matching" and the
specification's RTL freeze row 3.2). Both designs are laid out anew. The clock
tree stage now gives the SRAM buffers that climb to one net a feed buffer at
their mean place, because the first layout of ``gse`` routed that net to 73.6
ps, and the clock slew stage fails when any clock net ends over the limit.

What changed, by run record:

* ``r52``: the case ``missed_compared`` and the reworked ``missed_edges``,
  which fail on the release 3.1 checker and pass on the repaired one, and the
  mutant draws in the checker.
* ``r53``: the layout of ``gse``, the trials that led to the macro feeds, and
  the whole sign-off with the figures recorded, with its 800 MHz timing run
  (r53d).
* ``r54``: the layout of ``gse_b4`` and its whole sign-off with the figures
  recorded, with its 800 MHz timing run (r54c).
* ``r55``: the release run.

=================================== ============================== ================= =================
Target                              Specification or goal          gse 3.2 (r53)     gse_b4 3.2 (r54)
=================================== ============================== ================= =================
Die                                 goals: 45,610 and 45,729 um2   44,099 um2        45,602 um2
Placed cells                        goal: at most 90,000           84,066            83,121
Hold cells                          goal: at most 3,000            1,314             1,604
Setup at SS                         goal: at least +25 ps          +49.4 ps          +54.5 ps
Hold at SS and FF                   positive in both modes         +15.2, +5.8 ps    +18.5, +9.1 ps
Setup at SS at 1250 ps                                             +232.7 ps (r53d)  +237.8 ps (r54c)
Static IR drop, VDD and VSS         goal: at most 2.0%             1.49%, 1.48%      1.02%, 0.91%
Standard-cell power, TT             recorded, no bound             16.08 mW          15.02 mW
SLVT share                          at most 25%                    13.4%             9.4%
Clock transition, SS and FF         at most 40 ps                  36.5, 30.8 ps     37.4, 24.8 ps
Scan shift, 17 chains               17 of 17                       17 of 17          17 of 17
Worst-case tile, specification's    at most 39,062 cycles          32,576            33,792
budget
Workload tile, testbench            at most 39,062 cycles          30,959            31,531
Sign-off                            SIGNOFF PASS                   SIGNOFF PASS      SIGNOFF PASS
=================================== ============================== ================= =================

Caveats of 3.2
~~~~~~~~~~~~~~

Those of release 3.1 hold, apart from the record that outlived its tile. The
checker still keeps only the last missed tile, so two missed deadlines in a
row followed by a step back still cost tiles, and a repeated tile whose first
packet never comes still loses its own packet. A late packet that comes after
another tile's header has been compared is judged by the difference, so after
a step back it is held and the tiles before its number are reported missing.
``ID`` is that of release 2.1. The placed cells of ``gse`` grew by 4,712 over
release 3.1, from a larger repair at global routing whose cause was not
separated (``runs/r53-gse-layout.rst``).

Release 3.1
-----------

Release 3.1 is commit ``ffb5091``, signed off by run r51 (``make signoff``
from a clean clone, SIGNOFF PASS with the release bars for ``gse`` and
``gse_b4``). The run built both designs as the layouts of r49 and r50 bit for
bit and ran the project's own checks on each.

It repairs the detection checker's tile matching in both designs. The packet
of the last missed tile is dropped as stale wherever it comes, where release
2.1 held it for the next tile and judged it against that tile's number (the interface's "Tile matching" and the specification's section
"Tile-matching repair, from release 3.1"). ECO 2's change is applied in the
RTL, and both designs are laid out anew by the release scripts, with a stage
after routing that moves the driver of any clock net over the 40 ps limit.
Release 3.0 stays as released, and its ECO 2 stage runs at its own commit.

What changed, by run record:

* ``r48``: the repair's test, which fails on the release 2.1 checker and passes
  on the repaired one, and the mutant draws in the checker.
* ``r49``: the layout of ``gse``, whose first route left one clock net at
  51.3 ps, the clock slew stage that brought it to 23.3 ps, and the whole
  sign-off with the figures recorded, with its 800 MHz timing run (r49c).
* ``r50``: the layout of ``gse_b4`` and its whole sign-off with the figures
  recorded, with its 800 MHz timing run (r50c).
* ``r51``: the release run.

=================================== ============================== ================= =================
Target                              Specification or goal          gse 3.1 (r49)     gse_b4 3.1 (r50)
=================================== ============================== ================= =================
Die                                 goals: 45,610 and 45,729 um2   44,099 um2        45,728 um2
Placed cells                        goal: at most 90,000           79,354            81,937
Hold cells                          goal: at most 3,000            1,531             1,496
Setup at SS                         goal: at least +25 ps          +63.2 ps          +55.6 ps
Hold at SS and FF                   positive in both modes         +13.8, +7.0 ps    +19.3, +5.9 ps
Setup at SS at 1250 ps                                             +246.5 ps (r49c)  +239.0 ps (r50c)
Static IR drop, VDD and VSS         goal: at most 2.0%             1.48%, 1.48%      1.01%, 0.91%
Standard-cell power, TT             recorded, no bound             16.14 mW          14.07 mW
SLVT share                          at most 25%                    13.2%             10.8%
Clock transition, SS and FF         at most 40 ps                  36.6, 28.5 ps     37.7, 25.9 ps
Scan shift, 17 chains               17 of 17                       17 of 17          17 of 17
Worst-case tile, specification's    at most 39,062 cycles          32,576            33,792
budget
Workload tile, testbench            at most 39,062 cycles          30,959            31,531
Sign-off                            SIGNOFF PASS                   SIGNOFF PASS      SIGNOFF PASS
=================================== ============================== ================= =================

Caveats of 3.1
~~~~~~~~~~~~~~

Those of release 3.0 hold for both designs. The checker keeps only the last
missed tile, so two missed deadlines in a row followed by a step back in tile
numbers still cost tiles, and a repeated tile whose first packet never comes
loses its own packet, as the interface states. ``ID`` is that of release 2.1.
Sign-off's electrical check passed the first layout of ``gse`` with clock pins
at 45 to 52 ps on its own parasitics, where the own clock report failed, so
the clock limit rests on that report and the new stage.

Release 3.0
-----------

Release 3.0 is commit ``cd947cb``, signed off by run r47 (``make signoff``
from a clean clone, SIGNOFF PASS with the release bars for ``gse``,
``gse_eco2`` and ``gse_b4``). The run rebuilt release 2.0 and the ECO 2 layout
bit for bit, built ``gse_b4`` as the layout of r45 bit for bit, and ran the
project's own checks on each.

``gse_b4`` has the function of release 2.1 at its ports, word for word, with a
cube of four fakeram7_256x256 banks in place of eight fakeram_256x128, so it
has seven macros. Its changed units (``b4/rtl/``) map two rows of 2.0's banks
into one wide word, feed the odd rows' writes from a 16-beat row buffer, and
walk the subtract window by pairs of rows. The released testbench runs on it
unchanged. The tile time grows, to 31,531 cycles in the workload run and
33,792 in the specification's budget, both within 39,062. Its layout is a new
database at 937.5 MHz on the Grade 1 setup, with an outline derived from its
own synthesis.

What changed, by run record:

* ``r42``: DRC draws over ECO 2's patch until all 17 of its windows were
  checked, all passing, so release 2.1 needed no fix.
* ``r43``: the released testbench, the mutant draw and the cube unit bench on
  ``gse_b4``.
* ``r44``: the first layouts of ``gse_b4``, the channel width from trial global
  routes, and the first whole sign-off, which failed on the clock's root and
  west branch slews, the constraints' Grade 1 setup and the placed count.
* ``r45``: the whole sign-off of ``gse_b4`` with the figures recorded, SIGNOFF
  PASS, and its 800 MHz timing run (r45c).
* ``r47``: the release run, which rebuilt 2.0, the ECO layout and ``gse_b4``
  bit for bit.

======================================= ============================== ================= =================
Target                                  Specification or goal          gse 2.1 (r40)     gse_b4 (r45)
======================================= ============================== ================= =================
SRAM macros                                                            11                7
Die                                     goal of gse_b4: 45,729 um2     43,851 um2        45,728 um2
Placed cells                            goal: at most 90,000           79,665            79,972
Hold cells                              goal: at most 3,000            1,304             1,391
Setup at SS                             goal: at least +25 ps          +46.8 ps          +54.0 ps
Hold at SS and FF                       positive in both modes         +12.6, +3.8 ps    +16.5, +6.9 ps
Setup at SS at 1250 ps                                                 +230.2 ps (r40c)  +237.4 ps (r45c)
Static IR drop, VDD and VSS             goal: at most 2.0%             1.47%, 1.46%      1.01%, 0.92%
Standard-cell power, TT                 recorded, no bound             15.87 mW          14.40 mW
SLVT share                              at most 25%                    9.5%              10.7%
Clock transition, SS and FF             at most 40 ps                  36.8, 26.8 ps     37.5, 25.1 ps
Scan shift, 17 chains                   17 of 17                       17 of 17          17 of 17
Worst-case tile, specification's budget at most 39,062 cycles          32,576            33,792
Workload tile, testbench                at most 39,062 cycles          30,959            31,531
Sign-off                                SIGNOFF PASS                   SIGNOFF PASS      SIGNOFF PASS
======================================= ============================== ================= =================

The clock transitions, the hold-cell count, the scan shift and the SLVT share
of ``gse_b4`` are the project's own checks on its layout (``make b4-checks``),
whose views passed their check with all 34 model arcs within 2 ps at SS and FF
once the check read the output pins' own capacitance, as a timing tool does
(``runs/r45-b4-record.rst``).

Caveats of 3.0
~~~~~~~~~~~~~~

Those of release 2.1 hold for both designs. The mutant draw of ``gse_b4``
leaves one survivor in a unit of release 2.1 (the checker's store write
enable), which an argument from the RTL, not a proof, finds invisible at the
ports, and the two in its own units are caught by
its cube unit bench, not by the released testbench. Its worst-case tile is the
specification's budget, and no committed case measures it.

Release 2.1
-----------

Release 2.1 is commit ``e0742fb``, signed off by run r41 (``make signoff``
from a clean clone, SIGNOFF PASS with the release bars for ``gse`` and
``gse_eco2``). It is ECO 2 on the routed database of release 2.0, made by
changing metal only. The detection deadline becomes 1,280 core cycles from the drain
start (1.37 us at 937.5 MHz), results header error bit 5 marks a packet stored
with its ``tlast`` later than 1,024 cycles, and ``ID`` reads 0x47534503. A late
packet's results can end up to 69 cycles after the drain (measured with 256
detections and 64 targets), and the next tile's load waits for them. Ports,
streams, register map, reset values and every timing budget are those of 2.0.
The specification's section "ECO 2, from release 2.1" gives the change, and
``eco/eco2/README.rst`` the patch and the stage.

Every cell of release 2.0 stays where it is, filler and taps included. The
change takes 17 spare cells of the 2.0 layout, and the 39 changed nets are
routed on M1 to M4 alone, with every other wire held as released. The mask
list of the hand-off (``gse_masks.txt``) compares the two GDS files layer by
layer: M1, M2, M3, M4 and V1, V2, V3 differ, and the other 36 layers, V4 and
M5 to M9 among them, are unchanged. The flag's flop joins chain 12, which grows
to 745 flops.

What changed, by run record:

* ``r39``: the first ECO stage, with the gate-level patch checked against the
  new synthesis endpoint by endpoint.
* ``r40``: the first mapping broke the 75 ps slew limit on 28 pins (r40a), the
  patch remapped by spare group (r40b), the changed modules' mutant draw
  (r40m), the whole sign-off with the figures recorded (r40) and the 800 MHz
  timing run (r40c).
* ``r41``: the release run, which rebuilt 2.0 and the ECO layout bit for bit.

============================= ============================== ================= =================
Target                        Specification or goal          Release 2.0 (r37) Release 2.1 (r40)
============================= ============================== ================= =================
Period                        goal: at most 1.06667 ns       1.06667 ns        1.06667 ns
Setup at SS                   goal: at least +25 ps          +46.8 ps          +46.8 ps
Setup at SS at 1250 ps                                       +230.2 ps (r37b)  +230.2 ps (r40c)
Hold at SS and FF             positive in both modes         +12.6, +3.8 ps    +12.6, +3.8 ps
Cells added, moved, removed,  goal of 2.1: at most 0 each                      0, 0, 0, 0
resized
Nets rerouted                 recorded                                         39
Masks changed                 M1 to M4 and V1 to V3 only                       7 of 43 layers
Placed cells                  goal: at most 90,000           79,665            79,665
Hold buffers                  goal: at most 3,000            1,304             1,304
Spare cells                   about 1% of instances          784 in 98 groups  767 free, 17 used
Standard-cell power, TT       recorded, no bound             15.87 mW          15.87 mW
Static IR drop, VDD and VSS   goal: at most 2.0%             1.47%, 1.47%      1.47%, 1.46%
SLVT share                    at most 25%                    9.5%              9.5%
Clock transition, SS and FF   at most 40 ps                  36.8, 26.8 ps     36.8, 26.8 ps
Scan shift, 17 chains         17 of 17                       17 of 17          17 of 17
Sign-off                      SIGNOFF PASS                   SIGNOFF PASS      SIGNOFF PASS
============================= ============================== ================= =================

The clock transitions, the hold-buffer count, the trunk report, the scan shift
and the mask list of 2.1 are the project's own checks on the ECO layout
(``make eco2-checks``), and the views of that layout passed their check, with
all 34 model arcs within 2 ps at SS and FF.

Caveats of 2.1
~~~~~~~~~~~~~~

Those of release 2.0 hold. Four mutants of the changed modules' draw survive
(29 of 30 and 17 of 20 caught), and the bench notes argue that none of them
changes a port. The bench checks each deadline boundary one cycle on either
side only, and a long tile, a header-only packet or a packet of more than 256
detections is not placed in the added window.

Release 2.0
-----------

Release 2.0 is commit ``d733ce4``, signed off by run r38 (``make signoff``
from a clean clone, SIGNOFF PASS with the release bars). It is a new database
for the chip variant whose LPDDR5X interface
runs at 7,500 MT/s, so that ``core_clk`` runs at 937.5 MHz (1066.667 ps). It
serves the 800 MHz grade too. ECO 1 is part of the source, so the function,
register map and streams are those of release 1.2, and the testbench and
cases equal the lock's. The specification's section "Release 2.0 at 937.5 MHz"
derives the budgets and bounds at the new period.

What changed, by run record:

* ``r31``: synthesis and layouts at the new period. The flow's ``scan_en``
  timing into the ring domain, the clock-tree stage's setup repair by sizing
  alone (it had added 14,687 buffers for 6 ps), and slew repair after the
  timing repairs. No pipeline stage was needed.
* ``r32``: two more M7 strap pairs, at the east edge and beside the kernel
  memory, which took the static drop from 2.60% to 1.47%, and the bump-fed
  analysis outside the sign-off.
* ``r34``: hold repair at the fast corner's own derates, keeping the setup
  margin in hand (about 2,300 hold buffers down to 1,304).
* ``r37``: the whole sign-off with the figures recorded, on the layout with
  the spare cells and a second repair round on the incremental routes, and
  the 800 MHz timing run (r37b).

============================= ============================== ================= =================
Target                        Specification or goal          Release 1.2 (r28) Release 2.0 (r37)
============================= ============================== ================= =================
Period                        goal of 2.0: at most 1.06667   1.25 ns           1.06667 ns
                              ns
Setup at SS                   goal: at least +25 ps          +123.2 ps         +46.8 ps
Setup at SS at 1250 ps                                       +123.2 ps         +230.2 ps (r37b)
Hold at SS and FF             8 ps uncertainty               +15.2, +8.6 ps    +12.6, +3.8 ps
Placed cells                  goal: at most 90,000           78,355            79,665
Hold buffers                  goal: at most 3,000            2,281             1,304
Spare cells                   about 1% of instances                            784 in 98 groups
Standard-cell power, TT       recorded, no bound             13.33 mW          15.87 mW
Static IR drop, VDD and VSS   goal of 2.0: at most 2.0%      2.61%, 2.59%      1.47%, 1.47%
Die                           at most 45,610 um2             44,223 um2        43,851 um2
SLVT share                    at most 25%                    17.9%             9.5%
Clock transition, SS and FF   at most 40 ps                  37.0, 31.9 ps     36.8, 26.8 ps
Sign-off                      SIGNOFF PASS                   SIGNOFF PASS      SIGNOFF PASS
============================= ============================== ================= =================

Caveats of 2.0
~~~~~~~~~~~~~~

Those of release 1.1 below hold, with these changes:

* Hold at FF is +3.8 ps, at a ring input from its minimum input delay of 0,
  which is less than a chip's flat timing may take off a block's hold.
* The spare flops have tied clocks. The flow's clock report, flow check, scan
  scripts and hold-cell count leave the spare prefix out, and the floorplan
  check holds the spares themselves.
* The bump-fed drop is an analysis outside the sign-off, without the bumps'
  own resistance and the chip's grid (``doc/integration.rst``).

Release 1.2
-----------

Release 1.2 adds the TDM images of three transmitters (``NTX = 3``, images at
21 and 43 Doppler bins past each of the 16 strongest targets) and reads
0x47534502 in ``ID``. Ports, streams, register map, reset values, cycle counts
and every timing budget stay as in release 1.1. The change is made as an ECO on
the routed database of release 1.1 (the specification's section "ECO 1, from
release 1.2", and ``eco/eco1/README.rst``), so the layout of 1.1 stays apart
from the cells that the change needs.

It is built from commit ``dd245c3``. ``make signoff`` there rebuilds release
1.1 bit for bit (the ECO stage stops unless its DEF, netlist and GDS have the
sums of release 1.1), signs it off as ``gse``, applies ECO 1, runs the project's
own checks on the ECO's layout and signs it off as ``gse_eco1`` with the same
limits and a frozen table whose start is the rebuilt base. Run r28, a whole
sign-off of ``gse_eco1`` with ``--record`` on the ECO's layout, renewed
``runs/signoff.csv`` first and ended in SIGNOFF PASS. Run r30 then ran ``make
signoff`` at that commit from a clean clone into an empty build folder: both
``gse`` and ``gse_eco1`` ended in SIGNOFF PASS with the release bars, on the
layouts of release 1.1 and of run r28 bit for bit, and every own check
passed.

What changed, by run record:

* ``r26``: the ECO stage. The two syntheses are compared by function (18
  changed registers and one new flop), their cones copied into the database
  with the base locked (977 cells added, 293 removed, none moved or resized),
  1,530 nets routed again, and the stage mended after its review.
* ``r27``: the causes of the static drop and the clock skew of release 1.1,
  with no change to the base.
* ``r28``: the whole sign-off of ``gse_eco1`` with the figures recorded.
* ``r29``: five DRC draws on the ECO's layout, until every window that holds
  an added cell had been checked.
* ``r30``: the release run.

=================================== ============================== ================= ================= =================
Target                              Specification or goal          Release 1.0 (r19) Release 1.1 (r25) Release 1.2 (r28)
=================================== ============================== ================= ================= =================
Setup at SS                         1.25 ns, 5% OCV, 7% aging;     +223.8 ps         +123.2 ps         +123.2 ps
                                    goal: +25 ps
Setup at FF                                                        +399.8 ps         +373.9 ps         +373.6 ps
Hold at SS and FF                   8 ps uncertainty               +14.3, +8.6 ps    +15.2, +8.6 ps    +15.2, +8.6 ps
Scan shift at 100 MHz, setup        both corners                   +812.1 ps         +858.3 ps         +858.3 ps
Workload tile, testbench            at most 39,062 cycles          30,959 cycles     30,959 cycles     30,959 cycles
Clock transition, SS and FF         at most 40 ps                  30.6, 24.7 ps     37.0, 31.9 ps     37.0, 31.9 ps
Clock trunk                         no segment below M6 over 3 um  0 segments        0 segments        0 segments
Placed cells                        goal: at most 90,000           112,111           77,671            78,355
Cells added, moved by the ECO       goals of 1.2: at most 1,500,                                       977, 0
                                    at most 0
Hold buffers                        goal: at most 3,000            8,980             2,273             2,281
Standard-cell power, TT, workload   goal of 1.1: 12.5 mW, missed   15.28 mW          13.32 mW          13.33 mW
Die                                 1.2 wide to tall, 52% start;   45,602 um2        44,223 um2        44,223 um2
                                    at most 45,610 um2
Utilization after routing                                          60.6%             57.4%             57.6%
SLVT share                          at most 25%                    13.8%             17.8%             17.9%
Static IR drop, VDD and VSS         at most 3% per rail            1.67%, 1.58%      2.61%, 2.59%      2.61%, 2.59%
DRC draws, judged markers           none                           3 draws, 0        1 draw, 0         5 draws, 0
Sign-off                            SIGNOFF PASS                   SIGNOFF PASS      SIGNOFF PASS      SIGNOFF PASS
=================================== ============================== ================= ================= =================

The hold-buffer count, the clock transitions and the trunk report of 1.2 are
the project's own checks on the ECO's layout (run r26b), and the views of that
layout passed their check, with all 34 model arcs within 2 ps at SS and FF.

Caveats of 1.2
~~~~~~~~~~~~~~

Those of release 1.1 below hold, with these changes:

* Five DRC draws ran on the layout of 1.2 (the default and seeds 2, 3, 4 and
  8), and together they checked all 19 windows that hold added cells (run
  r29).
* The sign-off's equivalence compares the final netlist with the new
  synthesis, and its RTL check compares it with the patched RTL. The
  project's own equivalence script serves the placed netlist of the base and
  gave no answer on the ECO's routed netlist, so it is not among the ECO's
  own checks.
* CI with the ECO's steps took 1,008 s on ``5856f73`` with the machine
  otherwise idle, and 1,233 to 1,496 s on earlier commits while other runs
  shared it.

Open items of 1.2
~~~~~~~~~~~~~~~~~

=================================== ===================== ==============================================
Item                                Best figure           What limits it
=================================== ===================== ==============================================
Standard-cell power, goal 12.5 mW   13.32 mW (r23e);      as in release 1.1; the ECO adds 0.01 mW
                                    13.33 mW in 1.2
Placed size against the plan's      78,355 placed cells   as in release 1.1
estimate of about 50,000
Static drop, share left to the chip 2.61% VDD, 2.59% VSS  the M7 pair lost over the south-east corner
                                                          (r27); one more pair gives 1.82% in a trial,
                                                          for a release that may change the grid
=================================== ===================== ==============================================

Release 1.1
-----------

Release 1.1 recovers the cells and the standard-cell power that the closure of
release 1.0 spent, with the RTL, the function and every limit of the
specification unchanged. It is built from commit ``f6ab722``. Run r25
rebuilt it there from a clean checkout into an empty build folder with
``make signoff``, whose sign-off runs with ``-j 8 --release``: synthesis to
GDS, the project's own checks, the hand-off views and one whole sign-off run
with the release bars, which ended in SIGNOFF PASS. The routed layout is that
of runs r23e and r24, and run r24, a whole sign-off with ``--record`` on it,
renewed ``runs/signoff.csv`` first.

What changed, by run record:

* ``r21``: the diagnosis of release 1.0's cells, hold buffers and power.
* ``r22``: the repairs' wire estimates follow the extraction rules, the
  placer keeps none of its own repairs, each SRAM is clocked 50 ps ahead of the
  earliest register that launches into it, and the scan chains are stitched
  again along the clock tree (``r20``).
* ``r23``: synthesis infers clock gates from register enables, the clock-tree
  stage builds the trees of gates behind gates, and a gate whose registers lie
  close together drives them itself. The outline was derived again, to a die
  of 230.364 by 191.970 um.

=================================== ============================== ================= =================
Target                              Specification or goal          Release 1.0 (r19) Release 1.1 (r25)
=================================== ============================== ================= =================
Setup at SS                         1.25 ns, 5% OCV, 7% aging;     +223.8 ps         +123.2 ps
                                    goal of 1.1: +25 ps
Setup at FF                                                        +399.8 ps         +373.9 ps
Hold at SS and FF                   8 ps uncertainty               +14.3, +8.6 ps    +15.2, +8.6 ps
Scan shift at 100 MHz, setup        both corners                   +812.1 ps         +858.3 ps
Workload tile, testbench            at most 39,062 cycles          30,959 cycles     30,959 cycles
Clock transition, SS and FF         at most 40 ps                  30.6, 24.7 ps     37.0, 31.9 ps
Clock trunk                         no segment below M6 over 3 um  0 segments        0 segments
Placed cells                        goal of 1.1: at most 90,000    112,111           77,671
Hold buffers                        goal of 1.1: at most 3,000     8,980             2,273
Standard-cell power, TT, workload   goal of 1.1: 12.5 mW, missed   15.28 mW          13.32 mW
Die                                 1.2 wide to tall, 52% start;   45,602 um2        44,223 um2
                                    at most 45,610 um2
Utilization after routing                                          60.6%             57.4%
SLVT share                          at most 25%                    13.8%             17.8%
Static IR drop, VDD and VSS         at most 3% per rail            1.67%, 1.58%      2.61%, 2.59%
Sign-off                            SIGNOFF PASS                   SIGNOFF PASS      SIGNOFF PASS
=================================== ============================== ================= =================

Caveats
~~~~~~~

The sign-off's own notes state what the pass rests on, as for release 1.0:

* The SRAMs have typical timing views only. Paths into and out of them carry
  a 10% derate at every corner, and their timing and power are estimates. The
  IR drop takes each cube bank at 3 mW and each other SRAM at 1.5 mW. The
  SRAMs' clock lead rests on the same views.
* The DRC deck runs on 96 of the die's 480 windows a draw, and one draw (the
  default) was run on this layout. Markers in the rules that stock blocks
  break too are not judged.
* LVS traces the GDS's metal and vias to the cells' pins. No devices are
  extracted, since the kit has no LVS deck here.
* The static IR drop is computed with ideal supplies on the block's M9 pins.
* The netlist check against the RTL proves most registers' next states and
  checks the rest over random cycles.
* The equivalence check of CI takes each inferred clock gate as the enable of
  the flops behind it.

Open items
~~~~~~~~~~

=================================== ===================== ==============================================
Item                                Best figure           What limits it
=================================== ===================== ==============================================
Standard-cell power, goal 12.5 mW   13.32 mW (r23e)       flops without an enable clocked on every search
                                                          cycle, clock buffers sized for the 40 ps limit
                                                          (a 34 ps aim broke it, r23f), slew buffers on
                                                          the busy adder outputs (r21, r23)
Placed size against the plan's      77,671 placed cells   57,176 cells from synthesis, then about 14,600
estimate of about 50,000                                  buffers for the 75 ps transition limit
Static drop, share left to the chip 2.61% VDD, 2.59% VSS  not looked into at the release; worst at the
                                    (1.0: 1.67%, 1.58%)   target list's SRAM, 0.39% left to the chip; run
                                                          r27 later found the cause
=================================== ===================== ==============================================

Release 1.0
-----------

Release 1.0 hands the block ``gse`` to chip integration: the range-Doppler
ghost suppressor, closed flat in ASAP7 at 800 MHz on the Grade 1 setup, with
two subtract lanes and eleven SRAM macros. It is built from commit
``0b12867``. Run r19 rebuilt it there from a clean checkout into
an empty build folder with ``make signoff``, whose sign-off runs with
``-j 8 --release``:
synthesis to GDS, the project's own checks, the hand-off views and one whole
sign-off run with the release bars, which ended in SIGNOFF PASS. The routed
layout is the one signed off in run r12.

Targets and results of 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~

=================================== ============================== ====================================
Target                              Specification                  Measured (r19 unless named)
=================================== ============================== ====================================
Core clock, setup                   1.25 ns at SS, 5% OCV, 7%      WNS +223.8 ps at SS, +399.8 ps at FF
                                    aging, 40 ps uncertainty
Hold at SS and FF                   8 ps uncertainty               WNS +14.3 ps at SS, +8.6 ps at FF
Scan shift at 100 MHz               both corners                   setup +812.1 ps, hold +8.6 ps
Workload tile, testbench            at most 39,062 cycles          30,959 cycles
Clock transition                    at most 40 ps                  30.6 ps at SS, 24.7 ps at FF
Clock trunk                         no segment below M6 over 3 um  0 segments, 98.8% on M6 and M7
Outline                             1.2 wide to tall, 52% start    die 45,602 um2 (goal 45,610), 60.6%
                                                                   routed
Keep-out                            25 um square, no cells, no     none in the square
                                    M1 to M7
SLVT share                          at most 25%                    13.8%
Static IR drop                      at most 3% per rail            1.67% VDD, 1.58% VSS (block only)
Size                                about 50,000 placed instances  112,111 placed cells (open)
Sign-off                            SIGNOFF PASS                   SIGNOFF PASS with the release bars
=================================== ============================== ====================================

Caveats of 1.0
~~~~~~~~~~~~~~

The sign-off's own notes state what the pass rests on:

* The SRAMs have typical timing views only. Paths into and out of them carry
  a 10% derate at every corner, and their timing and power are estimates. The
  IR drop takes each cube bank at 3 mW and each other SRAM at 1.5 mW.
* The DRC deck runs on 96 of the die's 480 windows a draw. Three draws have
  been run on this layout (the default one and seeds 2 and 3, runs r12 and
  r13), with no marker in a judged rule. Markers in the rules that stock
  blocks break too are not judged.
* LVS traces the GDS's metal and vias to the cells' pins. No devices are
  extracted, since the kit has no LVS deck here.
* The static IR drop is computed with ideal supplies on the block's M9 pins.
  The chip's grid adds its own drop, and the integration notes give the part
  of the 3% that is left to it.
* The netlist check against the RTL proves most registers' next states and
  checks the rest (1,165 of 38,444 compare points) over 20,000 random cycles.

Open items of 1.0
~~~~~~~~~~~~~~~~~

=================================== ===================== ==============================================
Item                                Best figure           What limits it
=================================== ===================== ==============================================
Placed size against the plan's      112,111 placed cells  65,429 cells from synthesis, then the repairs
estimate of about 50,000                                  for the 75 ps transition limit, the period and
                                                          hold (run r10)
Hold buffers at scan inputs         3,297 of 8,980        not foreseen by the plan; the chains are
                                                          stitched by location, so neighbouring flops
                                                          shift into each other with no logic between
=================================== ===================== ==============================================

Views and how to rebuild them
-----------------------------

Release 1.0 is rebuilt from its own commit, into an empty build folder::

    git clone REPOSITORY gse-1.0 && cd gse-1.0 && git checkout 0b12867
    make signoff

It gives the layout of run r19 bit for bit, and its sign-off compares with the
``runs/signoff.csv`` of that commit. Release 1.1 is rebuilt the same way from
``f6ab722``, and also by every later ``make signoff``, which builds it as the
base of ECO 1, up to commit ``f150e03``. Release 1.2 is rebuilt from ``dd245c3``
with ``make signoff``, which rebuilds 1.1, applies ECO 1 and signs off both.
Release 2.0 is commit ``d733ce4`` (run r38) and is rebuilt by ``make signoff``
there, and also by every later ``make signoff``, which builds it as the base of
ECO 2 and fails if its DEF, netlist or GDS differ from r38's. Release 2.1 is
rebuilt by ``make signoff`` at its commit ``e0742fb`` (run r41), which
rebuilds 2.0, signs it off as ``gse``, applies ECO 2 and signs that off as
``gse_eco2``. Release 3.0 is rebuilt by ``make signoff`` at its commit
``cd947cb`` (run r47), which does the same and then builds ``gse_b4`` and signs
it off too. From release 3.1 the RTL holds ECO 2, so ``make signoff`` builds
``gse`` and ``gse_b4`` from the current sources, signs off both and no longer
rebuilds release 2.0 or the ECO 2 layout. Release 3.1 is rebuilt by ``make signoff``
at its commit ``ffb5091`` (run r51). Release 3.2 is rebuilt by ``make signoff`` at
its commit ``a87163d`` (run r55).
From the commit that put ECO 1 into the source, the lock holds release 1.2's
testbench and cases, and an older release is rebuilt from its own commit
alone, where that lock does not apply.


Every view is built from the committed files, and none is committed. From a
clean checkout with the tools of ``tools/README.rst``::

    make views

builds the routed layout if it is missing and writes into ``build/views/`` the
GDS, the LEF abstract, the timing models at SS with the Grade 1 derates and at
FF, the netlist, SPEF at both corners, the SDC of each mode, the clock-trunk
report and ``SHA256SUMS``. ``make check-views`` then compares the timing
models with timing on the routed database, and ``make signoff`` does all of
this and runs the whole sign-off. The views of release 1.2 are those of the
ECO's layout, which ``make eco1-checks`` at ``dd245c3`` writes into
``build/eco1/root/build/views`` and checks the same way. Those of release 2.1
are written by ``make eco2-checks`` at ``cd947cb`` into ``build/eco2/root/build/views``, with
the spare table of the unused spares and the mask list. Those of ``gse_b4`` are
written by ``make b4-checks`` into ``build/b4-checks/build/views``, with its
own spare table. The integration notes
describe each view and what the chip must give the block.
