Flesherton-GSE integration notes
================================

The block ``gse`` is delivered as one flat hard macro in ASAP7 with its eleven
SRAMs inside, built for the Grade 1 setup, and from release 3.0 also as the
derivative ``gse_b4`` with seven. From release 2.0 one database
serves both grades, 937.5 MHz and 800 MHz. Its ports and registers
are given in the interface document, and its floorplan and timing in the
specification. These notes add what the chip needs around it.

Clocks and resets
-----------------

============== ================ =================================================
Pin            Kind             Note
============== ================ =================================================
``core_clk``   clock, 937.5 MHz north edge, above the centre of the block
``ring_clk``   clock, 100 MHz   north edge, asynchronous to ``core_clk``
``core_rst_n`` reset, async     active low, synchronized inside the block
``ring_rst_n`` reset, async     active low, synchronized inside the block
============== ================ =================================================

The resets can be asserted at any time and need no synchronizer on the chip.
Both clocks must run while either reset is asserted, and each reset must stay
low for at least 5 ``ring_clk`` cycles (50 ns). Each domain can be reset
alone. The SRAM contents survive both resets. What each reset clears is given
in the interface document, under "Resets".

Ring node
---------

The block is one stop of the chip's register ring, with one ring cycle of
latency. Its node address is the parameter ``RING_NODE`` (4 bits, default 2).
The hand-off views are built for one value. A chip that needs another address
must have the views built again with the parameter set.

Kernels and configuration
-------------------------

The kernel memory has no defined content after power-up, so the kernels must be
loaded before the first tile. We load them this way:

1. Write ``THRESHOLD``, ``SIDELOBE`` and ``TDM``.
2. For each of the 128 kernel words, wait until ``KERNEL_STATUS`` bit 0 reads
   0, then write ``KERNEL_ADDR``, ``KERNEL_LOW`` and ``KERNEL_HIGH``.
3. Wait until ``KERNEL_STATUS`` bit 0 reads 0 once more, then send the first
   tile.

A configuration register written at least 25 ring cycles before a tile's first
beat is accepted applies to that tile. Kernel writes made while a tile is
cleaned are used from the next tile on. A ring reset returns the configuration
registers to their reset values, and they must be written again afterwards. The
kernels survive it.

Streams at reset
----------------

During a core reset every stream port is held not ready and not valid, and a
packet cut by the reset is not completed. Afterwards ``tile_in`` waits for a
configuration copy, ``det_in`` drops beats until the next header, and
``res_out`` and ``tile_out`` start afresh with the next tile. Because tiles are
matched by number, the sources can resume with whole packets and need not know
where the reset fell. The register ring keeps forwarding frames through a core
reset.

Release 1.2
-----------

Release 1.2 is release 1.1 with ECO 1. For the chip, the only differences are
in function: ``TDM`` accepts ``NTX = 3`` (images at 21 and 43 Doppler bins),
and ``ID`` reads 0x47534502, so software can tell the releases apart. The
ports, pins and their order, the outline, the supply pins, the placement of
every base cell and the clock tree are those of release 1.1, as the frozen
check of the sign-off holds them (run r28). The timing models of 1.2 were
written from the ECO's layout and agree with those of 1.1 at the sample ports:
``tile_in_tdata[0]`` may arrive up to 115 ps after the edge at SS and must stay
stable for 262 ps, and ``tile_out_tdata[0]`` changes between 486 and 611 ps
after the edge at SS (run r26b). The static drop is that of release 1.1,
since the ECO keeps the grid, so the share left to the chip below stands.

Release 2.0
-----------

Release 2.0 is a new database, closed at 1066.667 ps (937.5 MHz). It serves the
800 MHz grade too, since the port budgets are absolute and hold does not
depend on the period, and ``make signoff-800`` times the same layout at 1250 ps
(run r37b). The function is that of release 1.2, so ``ID`` reads 0x47534502.
The outline is smaller (die 229.392 by 191.160 um, against 230.364 by 191.970
um), so pin places, the outline and the grid differ from release 1.2, and the
views must be taken again. Hold at FF is +3.8 ps in the sign-off, at
``ring_in_data[9]`` from its minimum input delay of 0. A chip whose flat
timing reads the block's hold some ps worse than the block alone should keep
the ring inputs' minimum delay above that.

Release 2.1
-----------

Release 2.1 is commit ``e0742fb``, signed off by run r41. It is release 2.0
with ECO 2, made on the routed database of release 2.0 by changing metal only. For the chip, the differences are in function. A
detection source may end a tile's packet up to 1,280 core cycles after the
drain starts (1.37 us at 937.5 MHz), against 1,024 in release 2.0. Results
header error bit 5 marks a packet that ended after the first 1,024 cycles, and
``ID`` reads 0x47534503, so software can tell the releases apart. The interface
gives the rule from the first ``tile_out`` beat, under "Deadline". A late
packet's results can end after the drain, and the next tile's load then waits
for them, as the specification gives under "Cycle budget".

The ports, pins and their order, the outline, the supply pins and the grid, the
place of every cell, filler and taps included, and the clock tree are those of
release 2.0. Only M1 to M4 and the vias V1 to V3 differ, so seven masks are
made again, and V4 and M5 to M9 are as released. Every new gate and the new
flop of the ECO are spare cells of release 2.0, and the ECO's list of used
spares names them. The flag's flop joins a core chain, which grows by one
flop, so the scan patterns must follow the stitched netlist of release 2.1.

The ECO uses 17 spare cells in six groups: all eight cells of group 77 beside
the checker, with the flag's flop, a NOR2 of group 76, a NAND2 and a BUFx2 of
group 85 beside the tile control's error flops, the BUFx2 of group 84 as a
repeater, two inverters and the OAI21 of group 75 at the results buffer, and a
NAND2 and an inverter of group 92 in the ring node's read multiplexer. The
flag's flop stands in chain 12 between ``error_header`` and ``settled``, which
share its clock leaf, and that chain now holds 745 flops. The 39 changed nets
carry 335.0 um of wire, all on M1 to M4 (run r40b).

The derivative gse_b4, release 3.0
----------------------------------

Release 3.0 is commit ``cd947cb``, signed off by run r47. It delivers
``gse_b4`` for the next chip, whose memory set has no 256 by 128 SRAM, beside
``gse`` 2.1, which it rebuilds as released. Its top
cell is also named ``gse``, with the same ports, streams, registers, resets and
timing budgets as release 2.1, and ``ID`` reads 0x47534503 in both, so software
tells the chips apart by the chip's own identity. Only the tile time differs
(the specification's section "The derivative gse_b4, from release 3.0").

For the chip, ``gse_b4`` is a different hard macro. Its die is 234.252 by
195.210 um (45,728 um2) with seven SRAMs inside: four fakeram7_256x256 cube
banks, each to be fed 6 mW, and the kernel memory, target list and detection
store as before. Its grid has nine M7 pairs placed by its own rule, and its
static drop is 1.01% on VDD and 0.92% on VSS at the block's M9 pins (run r45).
The pins keep their sides: tile streams west, detection and result streams
south under the east bank column and the east region, ring, resets and scan north,
and ``core_clk`` north above the channel. The scan ports and the 17 chains (16
core chains of 873 or 874 flops and the ring chain of 378) follow its own
stitched netlist. Its 102 spare groups are listed in its own spare table. Its
views are built and checked by ``make b4-checks`` as those of ``gse`` are, and
its hold at FF is +6.9 ps against +3.8 ps for release 2.1.

Release 3.1
-----------

Release 3.1 repairs the detection checker's tile matching in both designs (the
interface's "Tile matching"). The packet of the last missed tile is dropped
as stale wherever it comes, where release 2.1 held it for the next tile.
Release 3.1 keeps that tile's number until its header comes, so when a plain
count comes round to the number again, 65,536 tiles later, that tile loses its
own packet. Release 3.2 mends this. ``ID`` still reads 0x47534503, so
software cannot tell release 3.1 from 2.1 by it.

Both ``gse`` and ``gse_b4`` are new layouts, built by the release scripts from
the repaired RTL, so every mask differs from release 3.0 and the chip takes the
new LEF, GDS, timing models and netlists. Each design keeps its ports, their
sides and order, its supply pins and its grid rule. The outline of ``gse``
follows from its synthesis and grows to 230.040 by 191.700 um (44,099 um2,
against 43,851 um2 in release 2.1), while ``gse_b4`` keeps its outline of
release 3.0. The scan chains
follow each design's own stitched netlist, and its spare table lists its own
spare groups.

Release 3.2
-----------

Release 3.2 clears the checker's record of the last missed tile as soon as
another header is compared with a tile in flight, in both designs (the
interface's "Tile matching"). A tile whose packet never comes no longer costs
the tile of the same number its packet when the count comes round again. For
the chip the record now matters only to a detection source that misses a
deadline and then steps back or repeats a tile number before it sends another
tile's packet. ``ID`` still reads 0x47534503.

Both designs are new layouts again, so the chip takes new LEF, GDS, timing
models and netlists. Ports, their sides and order, supply pins and the grid
rule are those of release 3.1. The outline of ``gse`` stays 230.040 by 191.700
um. That of ``gse_b4`` follows its synthesis and shrinks to 233.928 by 194.940
um (45,602 um2, from 45,728 um2), and its pins move with the scaled floorplan.
Hold at FF is +5.8 ps for ``gse`` and +9.1 ps for ``gse_b4`` in their sign-off
runs, and flat timing at the chip's top can read a block's hold 4 to 6 ps
worse. The clock tree now feeds the SRAMs that climb to one net near a tap's
root through buffers of their own, which the chip does not see at the clock
pin.

Hand-off views
--------------

The views come from the flow's routed database. For release 1.2 they are those
of the ECO's layout, which ``make eco1-checks`` at commit ``dd245c3`` builds
into ``build/eco1/root/build/views/`` in the same way. For release 2.1 they are
those of the ECO 2 layout, which ``make eco2-checks`` at commit ``cd947cb`` builds and checks into
``build/eco2/root/build/views/``, with the mask list ``gse_masks.txt`` beside
them and in their ``SHA256SUMS``. From release 3.1 ``make views`` builds the
views of ``gse`` into ``build/views/``, with ``SHA256SUMS``, a list of their
checksums, and ``make check-views`` holds the timing models against timing on
the routed database. ``make b4-checks`` does both for ``gse_b4`` in
``build/b4-checks/build/views/``.

=============================== ============ ================================ ===================================
File                            Corner, mode What it holds                    Checked against, and by which run
=============================== ============ ================================ ===================================
``gse.gds``                     all          the routed block with fill       the kit's DRC deck and LVS by metal
                                                                              tracing, in the sign-off (r24, r25)
``gse.lef``                     all          outline, signal pins by side,    the view step, which fails where
                                             supply pins on M9, obstructions  the obstructions leave part of the
                                             on every layer in use but the    outline open (r24, r25)
                                             keep-out below M8
``gse.v``                       all          gate-level netlist, scan chains  the scan shift of all 17 chains
                                             stitched, no fill or taps        (r24, r25); the sign-off's netlist
                                                                              checks ran on the same database
``gse_slow.lib``                SS, func     timing model with the Grade 1    ``report_checks`` on the routed
                                             derates                          database at sample ports (r24, r25)
``gse_fast.lib``                FF, func     timing model                     the same at FF (r24, r25)
``gse_slow.spef``,              SS, FF       parasitics extracted by the      timed in the final stage (r24, r25);
``gse_fast.spef``                            flow                             not compared with the sign-off's
                                                                              own extraction
``gse_func_slow.sdc``,          SS, FF, func the block's constraints written  written from the files that passed
``gse_func_fast.sdc``                        out with every clock, budget,    the sign-off's constraint checks
                                             exception and derate resolved    (r24, r25); not checked themselves
``gse_shift_slow.sdc``          SS, shift    the same for scan shift          as above
``gse_clock_trunks.rpt``        all          clock trunk wire by layer on     no trunk segment below M6 longer
                                             the routed database              than 3 um outside pin access (r24, r25)
``gse_spares.txt``              all          every spare cell with its group, the floorplan check on the routed
                                             cell, place and region,          DEF (count, groups, spread, ties),
                                             generated from the routed DEF    r37
``gse_masks.txt``               all          from release 2.1, each GDS layer fails when a layer outside M1 to M4
                                             of 2.1 against 2.0, changed or   and V1 to V3 differs (r40b, and a
                                             unchanged, with shape counts     planted M5 shape, V4 shape and
                                                                              moved cell, each failing)
=============================== ============ ================================ ===================================

Each timing model is written in a session that loads only its own corner, so
the fast model holds the fast clock-to-output and hold times. The models and
the written constraints leave out the drivers and loads of the block's own
runs (a BUFx4 driving every input, 10 fF on every output), and the port
budgets. Clock uncertainty is left to the chip as well. The model writer puts
the derates into the setup and hold arcs only, so the view step moves the
clock insertion and clock-to-output arcs to the derated arrivals of the same
session. ``make check-views`` compares both models with ``report_checks`` at one
input and one output of every stream and of the ring, and in run r24 every arc
agreed within 2 ps.

The arcs count from the clock edge at the block's pin. In the models of
release 1.1 (run r24), ``tile_in_tdata[0]`` may arrive up to 115 ps after the
edge at ``core_clk`` at SS and must stay stable for 262 ps after it (175 ps at
FF), and ``tile_out_tdata[0]`` changes between 486 and 611 ps after the edge at
SS and between 290 and 336 ps at FF, with no load. The clock insertion delay of
``core_clk`` is 222 to 505 ps at SS and 141 to 282 ps at FF. The SRAMs are
clocked ahead of the registers, and the registers behind the inferred clock
gates lie at the late end. Timing figures that rest on the SRAMs, including those in the timing
models, are estimates, since the SRAMs have only typical views.

Clock skew
----------

In release 1.1 the flops of ``core_clk`` see their clock over a spread of
72.6 ps at SS (51.6 ps at TT, 42.0 ps at FF), against 34.2 ps in release 1.0.
The figure is the sign-off's clock skew, taken midway between early and late
arrival, and it leaves out the SRAMs and the clock gates, so the SRAMs' clock
lead is no part of it. It comes from the number of clock gates above a flop.
The earliest flops hang on the subtract unit's gate copy in the centre, one
gate below the tap (358 ps at SS), and the latest on inferred gates under the
channel B copies of the search and cube units' gates, two gates below the tap
(up to 431 ps). Release 1.0 had no inferred gates. No path joins the two ends,
and over the worst hold path into each flop the launch and capture arrivals
differ by 6.8 ps in the median at SS (run r27).

The chip sees the spread only through the port registers. These lie within
23.7 ps of the mean arrival at SS, and the timing models carry each port's own
clock arrival, so the chip needs no margin of its own for the spread. Inside
the block the hold is closed. Of the 1,824 hold buffers on flop D pins, about
half delay the inputs, whose minimum delay of 0 counts from the mean arrival,
and most of the others sit between flops on different gates, where the
derates on the clock branches below the tap get no credit. Run r27 counts them
by launching and capturing gate.

What the chip gives the block
-----------------------------

=================== =========================================================
Item                Rule
=================== =========================================================
Drivers and loads   The ports were repaired for a BUFx4 driver at every input
                    and a 10 fF load on every output. The models give each
                    pin's capacitance and the largest load it can drive.
Port timing         The budgets of the pin table below, counted from the mean
                    clock arrival at the block's port registers.
Supply drop         From the chip's bumps to the block's M9 pins, at most
                    0.39% of the supply (2.7 mV at 0.7 V) on VDD and 0.41%
                    (2.9 mV) on VSS for release 1.2, and at most 1.0% (7 mV)
                    on each rail from release 2.0, with bumps or pads as
                    given under "Power and IR drop".
``scan_en``         Stable from 9.5 ns before the first shift edge and before
                    the capture edge, as given under "Scan".
Resets              Each reset low for at least 5 ``ring_clk`` cycles (50 ns)
                    with both clocks running.
Keep-out            The 25 um square at the northeast corner is for the
                    monitor, as given under "Keep-out".
=================== =========================================================

Keep-out
--------

A 25 um square at the northeast corner of the block is kept for the chip's
process and aging monitor. The block has no cells and no wires on M1 to M7
there, and no pin lies along it. The block's M8 and M9 supply straps cross the
square. The LEF abstract leaves the square free of obstructions on M1 to M7
and on the threshold-voltage layers, and obstructs it on M8 and M9, so the
monitor can be placed there and wired from the block's north and east edges.

Pins
----

====================================== ======= ================== ===================
Ports                                  Side    Budget in and out  Clock
====================================== ======= ================== ===================
``tile_in_*``, ``tile_out_*``          west    500 ps             ``core_clk``
``det_in_*``, ``res_out_*``            south   625 ps             ``core_clk``
``ring_in_*``, ``ring_out_*``          north   4 ns               ``ring_clk``
``scan_*``, clocks and resets          north   40% of the period  either
====================================== ======= ================== ===================

A budget is the part of the cycle that lies outside the block, counted from the
mean clock arrival at the block's port registers. The signal pins are on M4
along the west edge and on M5 along the north and south edges.

Crosstalk
---------

The specification and the sign-off check no crosstalk, and the block is not
closed for it. The router's repair still buffers nets into set and reset pins
and into the SRAMs against neighbours that could flip them, which came to 2
nets in release 1.0, and we keep that, since it costs a few cells and guards
the reset and macro inputs. The repair's other crosstalk cures, which go by
timing windows, are not used. A chip that times crosstalk must add its own
margin on the block's ports.

Power and IR drop
-----------------

The supply pins are the block's M9 straps, 1.6 um wide and 21.6 um apart on
each rail, and the chip's grid connects to them. The specification allows a
static drop of 3% on each rail, and the drops of the chip's feed and of the
block add. From release 2.0 the block takes at most 2.0% and the chip keeps at
least 1.0% (7 mV at 0.7 V). The block's own drop is measured in the sign-off
with ideal supplies on every M9 pin, at the power of the workload run, with
each cube bank's Liberty power raised by 3 mW and each other SRAM's by 1.5 mW.

====== ================== ================== ==============================
Rail   Release 1.2 (r24)  Release 2.0 grid   Left to the chip, release 2.0
                          (r32b)
====== ================== ================== ==============================
VDD    2.61% (18.3 mV)    1.47% (10.3 mV)    1.53% (10.7 mV)
VSS    2.59% (18.1 mV)    1.47% (10.3 mV)    1.53% (10.7 mV)
====== ================== ================== ==============================

Release 1.2 keeps the grid of release 1.1, whose worst point lies at the target
list's SRAM in the south-east corner, where the narrower core lost its M7 pair
(run r27). The grid of release 2.0, laid out at 937.5 MHz where the block draws
69.6 mW, adds an M7 pair 10.8 um inside the east edge and one over the kernel
memory beside the clock trunk, as the specification gives under "Clock tree
and power". Its worst point is cube bank 6, at 10.3 mV on both rails (run
r32b, whose layout has not yet passed the whole sign-off).

The sign-off feeds every M9 strap along its whole length. A chip feeds the
block at bumps, and the current then runs along the M9 straps, which are thin
(about 0.4 ohm a square, so 0.25 ohm/um for a strap), so the bump pitch and the
bump's width count. ``make ir-bumps IR_RUN=FOLDER`` solves both rails in the
layout tool with the instance power of a sign-off IR run on the same layout,
first over every M9 pin and then at bumps on the straps. Each rail's bumps
stand on a square lattice, VDD's centred on the die and VSS's shifted by half
a pitch both ways, and each bump moves onto the nearest strap of its net,
either as a contact the strap's width or as a 16 um pad that feeds the strap
under it. The rise over the pin-fed figure is the part of the chip's feed that
lies in the block's straps. On the layout of run r32b it reads:

================= ============ ========= ============ =========
Feed, each rail   VDD, in all  VDD, feed VSS, in all  VSS, feed
================= ============ ========= ============ =========
M9 pins           1.55%                  1.53%
bumps 50 um apart 3.36%        1.80%     2.64%        1.11%
pads 50 um apart  2.77%        1.21%     2.19%        0.66%
bumps 40 um apart 2.54%        0.99%     2.20%        0.67%
pads 40 um apart  2.28%        0.73%     1.78%        0.25%
bumps 30 um apart 2.11%        0.56%     1.88%        0.35%
pads 30 um apart  1.93%        0.38%     1.62%        0.09%
================= ============ ========= ============ =========

With bumps 50 um apart the straps alone take 1.8% on VDD, and the sum passes
3%. Bumps must stand at most 40 um apart on each rail to keep the sum within
3%, and at that pitch the straps take the chip's whole 1.0%. The chip should
therefore feed each rail at bumps at most 30 um apart, or at 16 um pads at most
40 um apart, which leaves at least 0.27% of the supply for the bumps and the
chip's grid above the block. The analysis leaves both of those out, and its
pin-fed figure is 0.6 mV above the sign-off's because the layout tool takes
its own wire resistances. The figures are at the sign-off's supply of 0.7 V.
The SRAM powers are assumptions, since the SRAMs have no power views, so the
block's figure is an estimate.

Scan
----

============== ===== ======================================================
Port           Width Use
============== ===== ======================================================
``scan_en``    1     low in functional mode, high to shift
``scan_in``    17    chain inputs (0 to 15 in the core domain, 16 in the ring
                     domain)
``scan_out``   17    chain outputs, in the same order
============== ===== ======================================================

The block has two modes. In ``func`` the clocks run at speed and ``scan_en``
is low. In ``shift`` both clocks run at 100 MHz from the tester with
``scan_en`` high, which also opens every clock gate. Chain 16 must be shifted
with ``ring_clk`` and the others with ``core_clk``. The scan flops have only an
inverted output, and each chain inverts the pattern once for each flop it
passes. The stitched netlist gives the order and length of each chain.

``scan_en`` timing
~~~~~~~~~~~~~~~~~~

The test controller must hold ``scan_en`` stable at the block's pin from
9.5 ns before the first shift edge that follows a change, and from 9.5 ns
before the capture edge. It must change ``scan_en`` no earlier than the last
clock edge of the mode that it ends. A controller that moves ``scan_en`` just
after one shift edge and gives the next edge a whole shift period later keeps
this rule, since the shift clock runs at 100 MHz.

The layout flow times ``scan_en`` in that way. It gives the input 40% of the
core period (426.7 ps) as the other core scan inputs, and a multicycle of
eight core periods (8,533 ps), which lies inside one shift period of 10 ns, so
the tree from the port may take up to that less the budget and the setup at
the pin. The hold check stays at the launching edge, with no budget. Since the
two clocks have no common period at 1066.667 ps, the ring flops and gates take
``scan_en`` from a delay of its own on the ring clock (4 ns, 40% of the ring
period) and are cut from the core-timed one. Both sign-off modes hold
``scan_en`` by case analysis, so the final timing stage reports it separately,
at the 12,853 test enables of the flops and clock gates. In run r31f, at SS
with the Grade 1 derates, ``scan_en`` reached its latest core pin 694 ps after
the port and its latest ring pin 456 ps after it, so the rule leaves more than
9 ns to spare.

Spare cells
-----------

The block carries 98 groups of spare cells (784 spare cells and 98 tie cells),
so that a late fix can be made by changing metal only. Each group stands in two
rows a few um across and holds the cells below. Every input of the group, the
flop's clock, data, scan input and scan enable included, is tied low by the
group's own tie cell, and every output is left open.

========================= ====== =================================================
Cell                      Count  Note
========================= ====== =================================================
``NAND2x1_ASAP7_75t_L``   1
``NOR2x1_ASAP7_75t_L``    1
``INVx1_ASAP7_75t_L``     1
``INVx2_ASAP7_75t_L``     1      for a longer net
``BUFx2_ASAP7_75t_L``     1      a repeater, or a delay for hold
``AOI21x1_ASAP7_75t_L``   1      makes a multiplexer with the NAND and an inverter
``OAI21x1_ASAP7_75t_L``   1
``SDFHx1_ASAP7_75t_L``    1      the scan flop that the design uses
``TIELOx1_ASAP7_75t_L``   1      drives the group's tie net
========================= ====== =================================================

Each instance is named ``spare_`` with its group's number and its cell in
lower case, such as ``spare_17_nand2x1`` and ``spare_17_sdfhx1``. The tie cell
of that group is ``spare_17_tielox1`` and its net ``spare_17_tie``.

The groups are spread over every standard-cell region in proportion to the
cells placed there, so on average a group stands about 17 um from the next.
The east region is counted in two parts, the ghost checker's south of the
middle of the gap between the bank rows and the ring node's north of it. No
group lies in the keep-out, in the hold strips beside the macro pins or in the
gap between the bank rows, and none within 3 um of the clock trunk's column
below the clock pin or of the line along the gap where its branch and tap
buffers stand.

=========================== ============= ===== ======
Region, as the table names  Cells, routed Share Groups
=========================== ============= ===== ======
west strip, ``west``        3,464         4.3   4
channel A, ``channel_a``    13,304        16.5  17
centre, ``centre``          27,528        34.2  34
channel B, ``channel_b``    14,851        18.5  19
ghost checker, ``east``     13,284        16.5  16
ring node, ``north``        6,352         7.9   8
total                       78,783        98    98
=========================== ============= ===== ======

The cells are those of the design in the routed DEF of release 2.0, taps, fill
and spares aside, and the share is each region's part of the 98 groups. The
groups are counted from the hand-off's spare table, and the floorplan check of
the same DEF finds the same counts.

A fix cuts the inputs that it needs from the group's tie net and wires them
to its own nets, and connects the output to the load that it drives. An input
that the fix does not use stays on the tie. The cells and their places do not
change, so every change stays on the existing cells and on layers M1 to M7. In
the block's layout database the combinational spares, their tie cells and tie
nets are marked ``dont_touch``, which keeps the flow's repairs off them, and the
tool that makes the fix must lift that mark on the cells it uses. Every fix
must be timed again on its new wires.

The spare flop needs a clock from a leaf of the clock tree nearby, since the
leaf nets of ``core_clk`` run on M2 to M5 in every region, and the leaf must
come from a clock gate whose enable is high in every cycle in which the flop
has to load. An unused spare flop stays tied and out of the 17 chains. From
release 2.1 a spare flop that a fix uses joins a chain in metal, between two
consecutive chain flops on its own clock leaf, and takes ``scan_en`` from the
nearest branch of that net. The block thus stays full scan, and that chain
grows by one flop. The chains were stitched along the clock tree, so
consecutive flops on one leaf are common.

Every fix keeps a list of the spare cells that it uses. The floorplan check,
the scan scripts, the hold-cell count and the spare table read that list and
treat the used spares as design cells, and only the others as spares.

The table ``gse_spares.txt`` in the hand-off views lists every spare cell with
its group, cell, the lower-left corner of the placed cell in um and its region.
``make views`` writes it from the routed DEF and lists it in ``SHA256SUMS``.
From release 2.1 the free cells come first and the cells that the ECO uses are
listed apart under their own heading, so the first part shows what is left
for a later fix (767 spare cells and 98 tie cells in release 2.1).
