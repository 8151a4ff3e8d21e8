Flesherton-GSE release 1.0
==========================

Release 1.0 hands the block ``gse`` to chip integration: the range-Doppler
ghost suppressor, closed flat in ASAP7 at 800 MHz on the Grade 1 setup, with
two subtract lanes and eleven SRAM macros. It is built from commit
``0b12867``. Run r19 rebuilt it there from a clean checkout into
an empty build folder with ``make signoff``, whose sign-off runs with
``-j 8 --release``:
synthesis to GDS, the project's own checks, the hand-off views and one whole
sign-off run with the release bars, which ended in SIGNOFF PASS. The routed
layout is the one signed off in run r12.

Targets and results
-------------------

=================================== ============================== ====================================
Target                              Specification                  Measured (r19 unless named)
=================================== ============================== ====================================
Core clock, setup                   1.25 ns at SS, 5% OCV, 7%      WNS +223.8 ps at SS, +399.8 ps at FF
                                    aging, 40 ps uncertainty
Hold at SS and FF                   8 ps uncertainty               WNS +14.3 ps at SS, +8.6 ps at FF
Scan shift at 100 MHz               both corners                   setup +812.1 ps, hold +8.6 ps
Worst-case tile                     at most 39,062 cycles          30,959 cycles (bench workload run)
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

Caveats
-------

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

Open items
----------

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

Every view is built from the committed files, and none is committed. From a
clean checkout with the tools of ``tools/README.rst``::

    make views

builds the routed layout if it is missing and writes into ``build/views/`` the
GDS, the LEF abstract, the timing models at SS with the Grade 1 derates and at
FF, the netlist, SPEF at both corners, the SDC of each mode, the clock-trunk
report and ``SHA256SUMS``. ``make check-views`` then compares the timing
models with timing on the routed database, and ``make signoff`` does all of
this and runs the whole sign-off. The integration notes describe each view and
what the chip must give the block.
