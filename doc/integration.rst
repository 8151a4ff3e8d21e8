Flesherton-GSE integration notes
================================

The block ``gse`` is delivered as one flat hard macro in ASAP7 with its eleven
SRAMs inside, built for the Grade 1 setup at 800 MHz. Its ports and registers
are given in the interface document, and its floorplan and timing in the
specification. These notes add what the chip needs around it.

Clocks and resets
-----------------

============== ================ =================================================
Pin            Kind             Note
============== ================ =================================================
``core_clk``   clock, 800 MHz   north edge, above the centre of the block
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

Hand-off views
--------------

The views come from the flow's routed database. ``make views`` builds all of
them into ``build/views/``, with a list of their checksums.

======================================= ===========================================================
File                                    Content
======================================= ===========================================================
``gse.gds``                             the routed block with fill
``gse.lef``                             LEF abstract: the outline, the signal pins on their sides,
                                        the supply pins on M9, and every layer in use obstructed
                                        over the outline but for the keep-out below M8
``gse_slow.lib``, ``gse_fast.lib``      timing models of the functional mode at SS with the
                                        Grade 1 derates and at FF
``gse.v``                               gate-level netlist with the scan chains stitched, without
                                        fill and taps
``gse_slow.spef``, ``gse_fast.spef``    parasitics extracted from the routed block
``gse_func_slow.sdc``,                  the block's constraints, written out with every clock,
``gse_func_fast.sdc``,                  budget, exception and derate resolved, and without the
``gse_shift_slow.sdc``                  drivers and loads of the block's own runs
======================================= ===========================================================

Each timing model is written in a session that loads only its own corner, so
the fast model holds the fast clock-to-output and hold times. The models and
the written constraints leave out the driving cell at the inputs, which would
otherwise be counted into every arc from the clock port, and the chip adds its
own drivers. The arcs from the clock port include the block's own clock
insertion delay of about 415 ps at SS and 255 ps at FF. In the models of the
routed layout of run r08, for example, ``tile_in_tdata[0]`` may arrive up to
133 ps after the clock edge at ``core_clk`` at SS and must then stay stable
for 249 ps after that edge (164 ps at FF), and ``tile_out_tdata[0]`` changes
506 ps after the edge at SS and 303 ps at FF (the fastest input transition and
the smallest load of the tables).

The clock-trunk report comes from ``make trunk-report`` on the routed
database. Timing figures that rest on the SRAMs, including those in the timing
models, are estimates, since the SRAMs have only typical views.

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

Power and IR drop
-----------------

The supply pins are the block's M9 straps, and the chip's grid connects to
them. The block's static drop is limited to 3% on each rail, measured from those
straps, with each cube bank assumed at 3 mW and each other SRAM at
1.5 mW. That 3% is the block's share. The chip's own drop up to the straps adds
to it, so the chip's budget must leave room for both.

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
