Runs
====

Every run that decided something has a record beside this table. Figures are
at the slow corner (SS, 0.63 V, 100 C) with the Grade 1 derates of the
constraints, on estimated wires and ideal clocks until the clock tree is built,
and on extracted wires after routing. Hold, global-route overflow and DRC are
not measured before routing, so their columns stay empty until then. Overflow
counts gcell edges over the adjusted capacity after global routing, and DRC the
router's markers after detailed routing. Hold is the worst of SS and FF.

===== ======= ================================ ========= ========= ====== ======== ===== ==========================
Run   Commit  Stage reached                    WNS (ps)  TNS (ps)  Hold   Overflow DRC   Area
===== ======= ================================ ========= ========= ====== ======== ===== ==========================
r01   646faae synthesis, default goal          -157                                      68,921 cells, 22,199 um2
r02   646faae placement, default goal          -81.8     -845.6                          59.3% of a 45,140 um2 core
r03   909d701 placement, speed goal            -114.0    -1,368.2                        59.4% of a 45,770 um2 core
r04   378d2fa placement, speed goal, repair    +54.9     0                               60.0% of a 45,770 um2 core
r05   d8de582 placement at 2 lanes             +118.2    0                               58.9% of a 43,768 um2 core
r06   bd2cbc5 routed, GDS, extracted at SS     +126.1    0         +9.5   13       0     61.3% of a 43,768 um2 core
r07   bd2cbc5 whole sign-off run on r06        +135.8    0         +9.3            0     61.3% of a 43,768 um2 core
r08   9cbd3c4 placement to GDS, constraint     +190.8    0         +8.6   21       0     60.6% of a 43,768 um2 core
r09   9cbd3c4 whole sign-off run on r08        +223.8    0         +8.6            0     60.6% of a 43,768 um2 core
r09b  d84411b --only, shift exceptions out                         -206.5
r09c  222176a --only exceptions on r08
r10   bff647d placement, placer's buffers out  +71.4     0                               59.0% of a 43,768 um2 core
r11   222176a synthesis to GDS, rebuild of r08 +190.8    0         +8.6   21       0     60.6% of a 43,768 um2 core
r12   d67e7e1 make signoff: SIGNOFF PASS       +223.8    0         +8.6   21       0     60.6% of a 43,768 um2 core
r13   7657e3a --only goals, drc and mutants                                        0     die 45,602 um2 (goal 45,610)
              draws on r12
r14   4fe1d7a timing models against r12
r15   4fe1d7a synthesis to GDS, rebuild of r08 +190.8    0         +8.6   21       0     60.6% of a 43,768 um2 core
r16   36ceace --only mutants draws, new tests
r17   18e9d2a make signoff --release: design   +223.8    0         +8.6   21       0     60.6% of a 43,768 um2 core
              check fails (13 bench runs)
r18   0b12867 --only design, bench, mutants
r19   0b12867 release 1.0: make signoff        +223.8    0         +8.6   21       0     60.6% of a 43,768 um2 core
              --release, SIGNOFF PASS
r20   f6265bf clock tree, chains along the     -10.2     -30.5                           59.8% of a 43,768 um2 core
              tree
r21   272afee census of release 1.0, trial                                                   82,265 cells placed (exp2)
              placements
r22a  fc913a5 routed, extracted at SS          +86.4     0         +9.8   634      0     92,618 cells
r22b  9e9e95e routed, chains along the tree    +16.6     0         +10.8  731      0     88,415 cells
r22c  2694d47 routed, setup margin 40 ps       +82.3     0         +10.3           0     89,084 cells
r23a  f8f1c34 routed, inferred clock gates     +156.2    0         +9.9   57       0     78,311 cells, 44,223 um2 die
r23b  ccb798e routed, setup margin 40 ps       +144.9    0         +9.4   32       0     78,300 cells
r23c  ccb798e routed, gates without a tree     +148.5    0         +9.1            0     78,101 cells
              (30 ps)
r23d  ccb798e routed, gates without a tree     +120.0    0         +8.8   53       0     77,682 cells
              (35 ps)
r23e  4115be1 routed, r23d at 8 threads        +120.0    0         +8.8   53       0     77,682 cells, same layout
r23f  4115be1 routed, tree aim 34 ps           +182.5    0         +8.4   53       0     77,040 cells; clock slew
                                                                                         44.0 ps, not taken
r24   e0a3c67 whole sign-off with --record on  +123.2    0         +8.6            0     57.4% of a 42,417 um2 core
              r23e: SIGNOFF PASS
r25   f6ab722 release 1.1: make signoff        +123.2    0         +8.6            0     57.4% of a 42,417 um2 core
              --release, SIGNOFF PASS
r26a  -       ECO 1 stage, first version;      +123.4    0         +8.6            0     78,313 cells; 2 slew
              --only logic,timing,layout                                                 misses, 77.7 ps
r26b  95a0953 ECO 1 stage after its review;    +123.2    0         +8.6            0     977 cells added, 293
              --only electrical,slack,frozen,                                            removed, 0 moved
              clocks
r27   c72d764 IR drop and clock skew of 1.0                                              drop 1.67% (1.0),
              and 1.1, east M7 pair trial                                                2.61% (1.1), 1.82% (trial)
r28   3734910 whole sign-off of gse_eco1 with  +123.2    0         +8.6            0     78,355 cells, 57.6% of a
              --record: SIGNOFF PASS                                                     42,417 um2 core
r29   3734910 DRC draws over ECO 1's patch                                         0     19 of 19 patch windows
              (default, seeds 2, 3, 4, 8)                                                in five draws
r30   dd245c3 release 1.2: make signoff        +123.2    0         +8.6            0     78,355 cells; gse and
              --release, SIGNOFF PASS for gse                                            gse_eco1 both pass
              and gse_eco1
r31a  1d04055 synthesis at 1066.667 ps         -117.2                                    54,338 cells, 20,654 um2
r31b  1d04055 placement, scan_en to ring       -573.2    -197,201                        first placement at 937.5
              flops at 0.025 ps                                                          MHz
r31c  0f731b6 clock tree, scan_en hold at      +15.1               -8633                 2,526 hold buffers
              the ring flops
r31d  b5b21ef routed, extracted at SS          +44.0     0         +9.5   69       0     90,844 cells
r31e  55614bb routed, tree repair by sizing    +48.5     0         +9.7   56       0     78,020 cells; sign-off
                                                                                         +56.9, 17 slews
r31f  349877a routed, slew margin and repair   +38.3     0         +9.7   66       0     78,128 cells; sign-off
              after timing repair                                                        +46.3
r31g  349877a --only slack at 1250 ps on r31f  +229.6              +9.7                  800 MHz grade
r35a  -       routed, fast corner's derates    -20.3     -20.3     +7.6   58       0     85,189 cells
r35b  -       routed, as r35a with the tool's  +18.5     0         +2.8            0     79,691 cells, 665 hold
              switch against padding                                                     cells
r35c  2153459 routed, hold repair keeps the    +48.3     0         +6.5            0     80,457 cells; sign-off
              setup margin                                                               +55.4, hold +5.3
r32a  1c074bd routed, grid of 1.1, --only ir   +45.6     0         +9.2   96       0     drop 2.60% VDD, 2.59% VSS
r32b  -       routed, two more M7 pairs,       +48.7     0         +7.7   66       0     drop 1.47% VDD and VSS
              --only ir, routing, drc
r33   -       routed, 100 spare groups         +28.1     0                         0     0.88% spares, 3,182 hold
                                                                                         buffers
r34a  1c074bd routed, hold study before        +44.0     0         +9.5            0     2,307 hold buffers
r34b  -       routed, fast corner's derates    +47.4     0         +7.4            0     1,351 hold buffers
r36a  d36d8a5 routed, spares and new grid      +18.4     0         +5.0   61       0     79,561 cells; global route
                                                                                         -12.9 ps
r36b  -       routed, second repair round      +43.2     0         +3.3            0     slew 81 ps on one net
              without hold and slew
r37   d81e1af whole sign-off with --record:    +46.8     0         +3.8            0     79,665 cells, 59.0% of a
              SIGNOFF PASS                                                               42,052 um2 core
r37b  d81e1af --only slack at 1250 ps          +230.2              +3.8                  800 MHz grade
r38   d733ce4 release 2.0: make signoff        +46.8     0         +3.8            0     same layout as r37
              --release, SIGNOFF PASS
r39   08bc0f3 ECO 2 stage, first mapping       +33.9               +3.1            0     13 spares, 34 nets, 480.6
              (flow's extraction)                                                        um on M1 to M4
r40a  a5b1e99 whole sign-off of gse_eco2 on    +46.8     0         +3.8            0     electrical failed: 28 pins
              r39 with --record: SIGNOFF FAIL                                            over 75 ps at SS
r40b  6a9001b ECO 2 stage, patch remapped      +46.8     0         +3.8            0     17 spares, 39 nets, 335.0
              by spare group                                                             um on M1 to M4
r40m  bfc5891 make eco2-mutants (changed                                                 29 of 30, 17 of 20 caught
              modules' draw)
r40   bfc5891 whole sign-off of gse_eco2 with  +46.8     0         +3.8            0     79,665 cells, 0 added,
              --record: SIGNOFF PASS                                                     moved, removed, resized
r40c  bfc5891 gse_eco2 --only slack at 1250 ps +230.2               +3.8                  800 MHz grade
r41   e0742fb release 2.1: make signoff        +46.8     0         +3.8            0     layouts of r38 and r40
              --release, SIGNOFF PASS for both                                           bit for bit
r42   e1ca735 DRC draws over ECO 2's patch                                         0     17 of 17 patch windows
              (default, seeds 2, 3, 7, 28)                                               in five draws
r43   3e730e3 gse_b4: released testbench,                                                12 of 12 runs, tile 31,531
              mutants, cube unit bench                                                   cycles; mutants 30 of 30
r44   70e49a9 gse_b4 routed, whole sign-off:   +53.0     0         +7.8   1        0     91,097 cells, 45,728 um2
              SIGNOFF FAIL (electrical, sdc,                                             die
              placed cells)
r45   abe2fb7 gse_b4 routed, whole sign-off    +54.0     0         +6.9   0        0     79,972 cells, drop 1.01%
              with --record: SIGNOFF PASS
r45c  abe2fb7 --only slack at 1250 ps on r45   +237.4              +6.9                  800 MHz grade of gse_b4
r46   -       gse_b4 routed, result pins off   +50.7     0         +6.9                  not kept; views check
              the macros (trial)                                                         2.15 ps on tile_in_tready
r47   cd947cb release 3.0: make signoff        +46.8     0         +3.8            0     gse, gse_eco2 and gse_b4
              --release, SIGNOFF PASS for all                                            bit for bit
              three
r48   69a48e3 tile-matching cases on the 2.1                                             fails 15 of 16 on 2.1, 16 of
              checker and on the repair                                                  16 on the repair; mutants
                                                                                         29 of 30, 17 of 20
r49a  -       gse routed, first layout of 3.1  +51.6     0         +6.7   0        0     clock net at 51.3 ps: own
                                                                                         report failed
r49   36e9e0c gse routed with the clock slew   +63.2     0         +7.0   0        0     79,354 cells, 44,099 um2,
              stage, whole sign-off with                                                 drop 1.48%
              --record: SIGNOFF PASS
r49c  36e9e0c --only slack at 1250 ps on r49   +246.5              +7.0                  800 MHz grade of gse
r50   36e9e0c gse_b4 routed with the clock     +55.6     0         +5.9   0        0     81,937 cells, 45,728 um2,
              slew stage, whole sign-off                                                 drop 1.01%
              with --record: SIGNOFF PASS
r50c  36e9e0c --only slack at 1250 ps on r50   +239.0              +5.9                  800 MHz grade of gse_b4
r51   ffb5091 release 3.1: make signoff        +63.2     0         +7.0   0        0     both layouts of r49 and r50
              --release, SIGNOFF PASS for gse                                            bit for bit
              and gse_b4
r52   e31cb6e record clear: new case on the                                              fails on 3.1, 16 of 16 on
              3.1 checker and on the repair                                              the repair; mutants 29 of
                                                                                         30, 18 of 20
r53a  -       gse routed, first layout of 3.2, -15.2     -26.4     +8.1   87       0     clock net at 73.6 ps, 49.7
              slack at global route                                                      after the stage: failed
r53b  -       gse routed, macro buffers        +49.8     0         +8.1   114      0     macro nets 41.6 to 68.1
              halfway to their drivers                                                   ps: stage failed
              (trial), slack at global route
r53c  -       gse routed, one feed beside the  -14.8     -21.0     +8.1   143      0     feed net 53.9 ps, net above
              driver (trial), slack at global                                            it 45.9 ps after the stage
              route
r53   7393f8b gse routed with the macro feeds, +49.4     0         +5.8   89       0     84,066 cells, 44,099 um2,
              whole sign-off with --record:                                              drop 1.49%
              SIGNOFF PASS
r53d  7393f8b --only slack at 1250 ps on r53   +232.7              +5.8                  800 MHz grade of gse
r54   7393f8b gse_b4 routed with the macro     +54.5     0         +9.1   0        0     83,121 cells, 45,602 um2,
              feeds, whole sign-off with                                                 drop 1.02%
              --record: SIGNOFF PASS
r54c  7393f8b --only slack at 1250 ps on r54   +237.8              +9.1                  800 MHz grade of gse_b4
r55   a87163d release 3.2: make signoff        +49.4     0         +5.8   89       0     both layouts of r53 and r54
              --release, SIGNOFF PASS for gse                                            bit for bit
              and gse_b4
===== ======= ================================ ========= ========= ====== ======== ===== ==========================

The synthesis slack of r01 is the synthesis tool's own estimate before layout; its TNS was not recorded.
The area of a placement run counts standard cells, taps and macros over the
core, as the floorplan check measures it.

Runs r01 to r04 are at 4 lanes and r05 at 2, the design's setting since
commit ``d8de582``.

Records:

* ``r01-first-synthesis.rst``: cells by unit and the choice of ``LANES`` (r01, r05)
* ``r04-placed-timing.rst``: the long paths at placement and how they were closed
* ``r06-first-route.rst``: the first clock tree, route and GDS, by corner
* ``r07-first-signoff.rst``: the first whole sign-off run, with excerpts in ``excerpts/``
* ``r08-scan-enable-constraint.rst``: the flow again after the scan enable constraint moved into the SDC
* ``r09-whole-signoff.rst``: the second whole sign-off run, with the figures recorded, and the
  exceptions check that an edit during the run upset (r09); the shift exceptions shown to be
  needed (r09b, hold in shift mode at SS) and the check passed on the unchanged files (r09c)
* ``r10-placer-repairs.rst``: placement without the timing-driven placer's own buffering
* ``r11-rebuild.rst``: the whole flow rebuilt from the commit with the hand-off views, equal to r08
* ``r12-signoff-pass.rst``: ``make signoff`` from a rebuild, ending in SIGNOFF PASS
* ``r13-second-draws.rst``: the outline goal, and two further draws of DRC windows and mutants
* ``r14-timing-models.rst``: the hand-off timing models against timing on the routed database,
  and the derates put into their clock arcs
* ``r15-scan-enable-timing.rst``: ``scan_en`` from the port to every scan enable against the
  test controller's rule, and a rebuild equal to r08
* ``r16-mutant-draws.rst``: the mutant draws again after the new tests
* ``r17-release-attempt.rst``: the first release run, failed on the number of bench runs, and
  the draws again with 12 runs (r18)
* ``r19-release.rst``: release 1.0, ``make signoff`` with the release bars from a clean clone,
  ending in SIGNOFF PASS
* ``r21-cell-and-power-diagnosis.rst``: where release 1.0 spent its cells and power, and the plan of fixes
* ``r22-repairs-and-macro-clocks.rst``: repairs on forecast wires, the SRAM clocks ahead of their registers,
  the chains along the tree (r22a to r22c)
* ``r23-clock-gating.rst``: inferred clock gates, gates that drive their registers, and the power goal
  (r23a to r23f)
* ``r24-record-run.rst``: the whole sign-off of release 1.1's layout with the figures recorded
* ``r25-release.rst``: release 1.1, ``make signoff`` from a clean clone
* ``r20-scan-restitch.rst``: the scan chains stitched again along the clock tree, and the hold
  buffers at the clock-tree stage before and after
* ``checks.rst``: the project's own checks, each seen to fail on a bad input
* ``r26-eco1-stage.rst``: the ECO 1 stage on the rebuilt base, the functional compare of the two
  syntheses, the first run's slew misses and the second run after the review (r26a, r26b)
* ``r27-ir-drop-and-clock-skew.rst``: why the static drop and the clock skew rose from 1.0 to 1.1,
  and a trial of one more M7 strap pair
* ``r28-eco1-record.rst``: the whole sign-off of ECO 1 with the figures recorded
* ``r29-eco1-drc-draws.rst``: five DRC draws on ECO 1's layout until every window of the patch was
  checked
* ``r30-release.rst``: release 1.2, ``make signoff`` from a clean clone, SIGNOFF PASS for ``gse``
  and ``gse_eco1``
* ``r31-first-layouts-at-937.rst``: synthesis, placement and routing at 1066.667 ps, the scan_en
  constraint to the ring flops, the tree's buffering, slews after routing, the worst paths by unit
  and the 800 MHz timing run (r31a to r31g)
* ``r34-hold-repair.rst``: why the hold repair bought more delay than the final timing needs, and
  the fast corner's derates in the flow (r34, r35a to r35c)
* ``r32-power-grid.rst``: the drop map at the new period, two more M7 pairs and the bump-fed
  analysis (r32a, r32b)
* ``r33-spare-cells.rst``: the spare groups against the same flow without them
* ``r37-record.rst``: the whole sign-off of release 2.0 with the figures recorded, and the 800 MHz
  timing run
* ``r38-release.rst``: release 2.0, ``make signoff`` from a clean clone, SIGNOFF PASS
* ``r39-eco2-stage.rst``: the first ECO 2 stage on the release 2.0 base
* ``r40-eco2-record.rst``: the failed sign-off of the first mapping, the patch remapped by spare
  group, the whole sign-off of ``gse_eco2`` with the figures recorded, the changed modules'
  mutant draw and the 800 MHz timing run (r40a, r40b, r40m, r40, r40c)
* ``r41-release.rst``: release 2.1, ``make signoff`` from a clean clone, SIGNOFF PASS for ``gse``
  and ``gse_eco2``
* ``r42-eco2-drc-draws.rst``: five DRC draws on ECO 2's layout until every window of the patch was
  checked
* ``r43-b4-function.rst``: the released testbench on the derivative ``gse_b4``, its mutant draw
  and the cube unit bench that takes the two survivors in its units
* ``r44-b4-first-layout.rst``: the first layouts of ``gse_b4``, the channel width from trial global
  routes, and its first whole sign-off
* ``r45-b4-record.rst``: the whole sign-off of ``gse_b4`` with the figures recorded, the trunk, grid
  and repair changes since r44, the views check and the pin trial (r46)
* ``r47-release.rst``: release 3.0, ``make signoff`` from a clean clone, SIGNOFF PASS for ``gse``,
  ``gse_eco2`` and ``gse_b4``
* ``r48-tile-matching.rst``: the tile-matching repair's cases, failing on the release 2.1 checker
  and passing on the repair, and the mutant draws in the checker
* ``r49-gse-layout.rst``: the layout of ``gse`` in release 3.1, the clock net that routing took to
  51.3 ps, the clock slew stage, and the whole sign-off with the figures recorded
* ``r50-b4-layout.rst``: the layout of ``gse_b4`` in release 3.1 and its whole sign-off with the
  figures recorded
* ``r51-release.rst``: release 3.1, ``make signoff`` from a clean clone, SIGNOFF PASS for ``gse``
  and ``gse_b4``
* ``r52-record-clear.rst``: the record of the last missed tile cleared by a compare, the case
  ``missed_compared``, failing on the release 3.1 checker, and the mutant draws
* ``r53-gse-layout.rst``: the layout of ``gse`` in release 3.2, the clock net that routing took to
  73.6 ps, the trials (r53a to r53c), the macro feeds of the clock tree, and the whole sign-off
  with the figures recorded
* ``r54-b4-layout.rst``: the layout of ``gse_b4`` in release 3.2 and its whole sign-off with the
  figures recorded
* ``r55-release.rst``: release 3.2, ``make signoff`` from a clean clone, SIGNOFF PASS for ``gse``
  and ``gse_b4``
