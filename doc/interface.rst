Flesherton-GSE interface
========================

The block ``gse`` cleans one range-Doppler beam tile at a time. A tile enters on
``tile_in``, the cleaned tile leaves on ``tile_out``, the CFAR detections of the
tile enter on ``det_in``, and the targets and flagged detections leave on
``res_out``. Configuration and status travel on the chip's register ring. This
document gives everything that is visible at the ports and registers. The
algorithm that turns a tile into targets and a cleaned tile is given bit-exactly
in the specification, under "Algorithm".

The derivative ``gse_b4``, built on a cube of four 256 by 256 SRAMs, has the
same ports, streams, registers and timing rules as ``gse`` of the same release,
``ID`` included, and everything in this document holds for it unchanged. Only
the tile time, which no rule here bounds, is longer (see the specification's
section on the derivative).

Ports
-----

Every stream follows AXI4-Stream: a beat is transferred on a rising edge of
``core_clk`` at which both ``tvalid`` and ``tready`` are high. All ports of the
core domain are timed to ``core_clk`` and all ring ports to ``ring_clk``.

===================== ===== ====== =========== ==========================================
Port                  Dir   Width  Clock       Meaning
===================== ===== ====== =========== ==========================================
``core_clk``          in    1                  core clock, 800 MHz
``core_rst_n``        in    1      async       core reset, active low
``ring_clk``          in    1                  register ring clock, 100 MHz
``ring_rst_n``        in    1      async       ring reset, active low
``tile_in_tvalid``    in    1      core        input tile beat valid
``tile_in_tready``    out   1      core        input tile beat accepted
``tile_in_tdata``     in    128    core        four samples
``tile_in_tuser``     in    16     core        tile number, on every beat
``tile_in_tlast``     in    1      core        last beat of the tile packet
``tile_out_tvalid``   out   1      core        output tile beat valid
``tile_out_tready``   in    1      core        output tile beat accepted
``tile_out_tdata``    out   128    core        four cleaned samples
``tile_out_tuser``    out   16     core        tile number, on every beat
``tile_out_tlast``    out   1      core        beat 2,047 of the tile
``det_in_tvalid``     in    1      core        detection beat valid
``det_in_tready``     out   1      core        detection beat accepted
``det_in_tdata``      in    64     core        header or detection record
``det_in_tuser``      in    1      core        high on a header record
``det_in_tlast``      in    1      core        last beat of the detection packet
``res_out_tvalid``    out   1      core        result beat valid
``res_out_tready``    in    1      core        result beat accepted
``res_out_tdata``     out   64     core        header, target or detection record
``res_out_tuser``     out   1      core        high on a header record
``res_out_tlast``     out   1      core        last beat of the results packet
``ring_in_valid``     in    1      ring        frame valid
``ring_in_write``     in    1      ring        write frame (low: read frame)
``ring_in_node``      in    4      ring        node address of the frame
``ring_in_addr``      in    8      ring        register address
``ring_in_data``      in    32     ring        write data, or read data so far
``ring_out_valid``    out   1      ring        as ``ring_in_valid``, one cycle later
``ring_out_write``    out   1      ring        as ``ring_in_write``
``ring_out_node``     out   4      ring        as ``ring_in_node``
``ring_out_addr``     out   8      ring        as ``ring_in_addr``
``ring_out_data``     out   32     ring        as ``ring_in_data``, or read data
``scan_en``           in    1      both        scan shift enable, low in functional mode
``scan_in``           in    17     both        scan chain inputs
``scan_out``          out   17     both        scan chain outputs
===================== ===== ====== =========== ==========================================

The parameter ``RING_NODE`` (4 bits, default 2) is the node address of the
block on the ring. The parameter ``LANES`` sets the number of complex lanes of
the subtract engine and changes no port or result, only the tile time.

Scan chains 0 to 15 hold the flip-flops of the core domain and chain 16 those of
the ring domain. In the RTL the scan outputs are driven low and the scan inputs
are not read, since the chains are stitched during layout.

Tile streams
------------

A tile is 128 range bins by 64 Doppler bins. A sample is a complex 16-bit
two's-complement value with I in the low half and Q in the high half of a
32-bit lane. A beat carries four samples of one range bin in Doppler order, so
beat ``b`` of a packet holds range ``r = b / 16`` and Doppler bins
``d = 4 * (b % 16) + l`` for lane ``l`` (bits ``32 * l + 31`` to ``32 * l``).
A well-formed packet has exactly 2,048 beats and ``tlast`` on beat 2,047.

``tile_in_tuser`` carries the tile number. The block takes the number from the
first beat of a packet and ignores ``tuser`` on later beats. Tile numbers are a
free-running 16-bit count that does not restart with the frame. The block never
requires them to be consecutive.

Every ``tile_in`` packet, whatever its length, uses one tile slot and gives
exactly one ``tile_out`` packet of 2,048 beats and one results packet.

========================= ===============================================================
Input packet              Outcome
========================= ===============================================================
2,048 beats, ``tlast`` on  cleaned (the CLEAN loop runs)
the last one
shorter (``tlast`` on      not cleaned; the missing beats are output as zeros; results
beat ``n < 2047``)         header error bit 0
longer (no ``tlast`` on    not cleaned; beats 0 to 2,047 are output and the rest are
beat 2,047)                accepted and dropped up to ``tlast``; results header error bit 1
========================= ===============================================================

``tile_out`` returns the tile in the same beat order with the input's tile
number on ``tile_out_tuser`` and ``tlast`` on beat 2,047.

The block handles one tile at a time. ``tile_in_tready`` is high only while a
tile is being loaded. A new tile is loaded once the previous tile has been
drained (its last ``tile_out`` beat accepted) and its results packet has been
sent (its last ``res_out`` beat accepted), and once the core holds a
configuration (see "Configuration transfer").

The tile time is measured from the first accepted ``tile_in`` beat to the last
accepted ``tile_out`` beat, both cycles included. For a worst-case tile (64
iterations) at full rate on both streams it must not exceed 39,062 cycles of
``core_clk``.

Detection stream
----------------

A detection packet holds the CFAR detections of one tile. It opens with one
header beat (``det_in_tuser`` high), followed by up to 256 detection beats
(``det_in_tuser`` low). ``det_in_tlast`` marks the last beat, which is the
header itself for a tile without detections.

================ ======== =============================================
Record           Bits     Field
================ ======== =============================================
header           15:0     tile number
header           63:16    ignored
detection        6:0      range bin
detection        7        ignored
detection        13:8     Doppler bin
detection        15:14    ignored
detection        47:16    CFAR payload, returned unchanged
detection        63:48    ignored
================ ======== =============================================

A header beat always starts a new packet. If a packet is still open when a
header arrives, the open packet ends at the header, which the deadline takes as
the packet's ``tlast``, and results header error bit 4 of the tile that holds
it is set. A packet cut by the deadline is already closed, so a header after it
sets no bit 4. A detection beat that arrives while no packet is open is
dropped.

``det_in_tready`` is low in the two cycles after each accepted header, and in
a third for a header accepted in the cycle of a tile's first ``tile_in`` beat
or in cycle ``S + 1,280`` (see "Deadline"). A held header keeps it low until
the fourth cycle after the first ``tile_in`` beat of the tile that it is then
compared with (see "Tile matching"). Otherwise it is high, so the detections of
a packet are taken at one beat a cycle.

Tile matching
~~~~~~~~~~~~~

Detections are matched to tiles by tile number, never by counting packets. The
block has one detection store, which belongs to the tile in flight (the tile
whose first ``tile_in`` beat has been accepted and whose results packet has not
been sent). The tile in flight is called the current tile below.

A header is compared with the current tile's number by the signed
modulo-65,536 difference ``diff = (header - current)``, taken as a 16-bit
two's-complement value. A header with ``diff < 0`` names an earlier tile, and
one with ``diff > 0`` a later tile. Across a wrap, tile 0 is therefore later
than tile 65,535.

The block also keeps the number of the last missed tile, the last tile whose
deadline passed before a header of its packet was accepted and matched. A
header accepted in cycle ``S + 1,280`` or later (see "Deadline") comes after
the deadline. A tile whose packet the deadline cuts open is not a missed tile.
A later missed tile replaces the number. The number is cleared by a header that
names it, by the compare of any other header with a current tile, whatever its
outcome, and by a core reset. So once a header of another tile has been
compared, a header of the missed tile is judged by the difference like any
other.

A header takes the outcome of the first row below that fits it.

=========================== ===================================================================
Situation                   Outcome
=========================== ===================================================================
header names the last       the whole packet is accepted and dropped and counted as a stale
missed tile, whose number   packet, and the number is cleared. This holds with or without a
is still kept               tile in flight and whatever that tile's number
no tile in flight, or the   the header is accepted and held, and ``det_in_tready`` stays low
current tile's detections   until a new tile is in flight whose detections are still open.
are settled                 The header is then compared with that tile
``diff = 0``                the detections are stored, up to 256; later ones are accepted,
                            dropped and counted (error bit 3)
``diff < 0``                the whole packet is accepted and dropped, and counted as a stale
                            packet
``diff > 0``                the header is held and ``det_in_tready`` stays low; the current
                            tile is reported with its detections missing (error bit 2), and
                            the header is compared again with the next tile
``tlast`` accepted late,    the detections are stored as on time, and error bit 5 is set (from
after the first 1,024       release 2.1, see "Deadline")
cycles of the deadline
deadline passes with the    the current tile is reported with its detections missing (error
packet open or not yet come bit 2) and no detections, and the stored ones are discarded. An
                            open packet is closed and counted as one stale packet at the
                            deadline, its rest is accepted and dropped, and error bit 3 stays
                            set if it was set. A packet not yet come makes the tile the last
                            missed tile
=========================== ===================================================================

A tile's detections are settled when its packet has been stored up to
``tlast``, or when it has been reported missing.

For example, tile 20 misses its deadline and its results are sent with bit 2.
The source then steps back and sends tiles 15 to 19. The late packet of tile 20
arrives while tile 15 is in flight, ahead of the packet of tile 15. Its
difference from 15 is positive, but it names the last missed tile, so it is
dropped as stale, and tiles 15 to 19 each get their own packets. Only the last
missed tile is kept. Had tile 21 missed its deadline too before that packet
came, the packet of tile 20 would be compared with tile 15 and held, and tile
15 would be reported missing. If the packet of tile 20 comes after that of
tile 15, whose compare has cleared the number, it is held and compared with
tile 16, and tiles 16 to 19 are reported missing.

If the packet of tile 20 never comes, the number is cleared when the header of
tile 21 is compared. When the count comes round to tile 20 again, 65,536 tiles
later, that tile takes its own packet.

Deadline
~~~~~~~~

The deadline counts from the cycle ``S`` in which the current tile's drain
starts, right after its CLEAN loop ends (for a malformed tile, after its
load). ``S`` is not seen at the ports, so we give it from the first beat that
the tile offers on ``tile_out``: if ``tile_out_tvalid`` first goes high for the
tile in cycle ``F``, then ``S = F - 7``, whatever ``tile_out_tready`` does. The
deadline is 1,280 cycles of ``core_clk`` from release 2.1 (1.37 us at 937.5
MHz) and was 1,024 in release 2.0 (1.09 us). With the packet's ``tlast``
accepted in cycle ``S + n``, the tile's detections are:

================= ====================== ===================== ==================================
``n``             Accepted in cycle      Release 2.0           From release 2.1
================= ====================== ===================== ==================================
at most 1,023     ``F + 1,016`` or       on time               on time, error bit 5 clear
                  earlier
1,024 to 1,279    ``F + 1,017`` to       missing (error bit 2) stored and late, error bit 5 set
                  ``F + 1,272``
1,280 or more     ``F + 1,273`` or later missing (error bit 2) missing (error bit 2), bit 5 clear
================= ====================== ===================== ==================================

A ``tlast`` accepted before the drain starts (``n`` below 0) is on time. Only
a ``tlast`` on a detection beat sets bit 5, and never in a malformed tile
(error bit 0 or 1), whose detections are stored with bit 5 clear when its
``tlast`` meets the deadline of 1,280 cycles. A packet of the header alone
that comes in the added window is settled with no detections and bit 5 clear,
and a packet ended by a header (error bit 4) leaves bit 5 clear as well.

For example, if a tile's first ``tile_out`` beat is offered in cycle 40,000,
its drain started in cycle 39,993. A ``tlast`` accepted in cycle 41,016 is on
time, one accepted in cycle 41,017 is late and sets bit 5, and from cycle
41,273 on the detections are missing.

Once the drain has started and the detections are settled, the ghost check
reads at most 256 detections, two cycles each, and ends inside the drain, so it
never adds to the tile time. From release 2.1 the
results packet of a late detection packet can end after the last ``tile_out``
beat, and the next tile's load waits for it. The specification gives the bound
under "Cycle budget". A detection packet that arrives during the tile's load or
loop meets the deadline whenever the source keeps up with the stream.

Results stream
~~~~~~~~~~~~~~

One results packet is sent for every tile slot, after the ghost check of that
tile. It holds one header beat (``res_out_tuser`` high), one target record for
each extracted target in extraction order, and one record for each stored
detection in arrival order, with ``res_out_tlast`` on the last beat. Bits 63:62
of every record give its kind.

================ ======== =============================================
Record           Bits     Field
================ ======== =============================================
header           15:0     tile number
header           22:16    target count, 0 to 64
header           31:23    detection count, 0 to 256
header           39:32    error bits, below
header           61:40    zero
header           63:62    ``00``
target           15:0     I of the peak sample
target           31:16    Q of the peak sample
target           38:32    range bin
target           39       zero
target           45:40    Doppler bin
target           47:46    zero
target           50:48    range offset code ``kr``
target           51       zero
target           54:52    Doppler offset code ``kd``
target           55       zero
target           61:56    iteration, 0 to 63
target           63:62    ``01``
detection        47:0     bits 47:0 of the detection as received
detection        48       flag: double bounce image
detection        49       flag: sidelobe image
detection        50       flag: TDM Doppler ambiguity image
detection        61:51    zero
detection        63:62    ``10``
================ ======== =============================================

=========== ====================================================================
Error bit   Meaning
=========== ====================================================================
0           tile packet short, padded with zeros and not cleaned
1           tile packet long, cut at 2,048 beats and not cleaned
2           detections missing (later tile's header first, or deadline passed)
3           detections beyond 256 dropped
4           detection packet ended by a header instead of ``tlast``
5           detection packet ended late, after 1,024 cycles of the deadline, from
            release 2.1 (zero in release 2.0)
7:6         zero
=========== ====================================================================

Register ring
-------------

The ring is a registered daisy chain clocked by ``ring_clk``. Every frame that
enters on ``ring_in_*`` leaves on ``ring_out_*`` one ring cycle later, whatever
its node address. A frame addressed to this node (``ring_in_node`` equal to
``RING_NODE``) is acted on:

* a write frame updates the register at ``ring_in_addr`` and passes unchanged;
* a read frame leaves with ``ring_out_data`` replaced by the register's value.

Reads of unused addresses return zero, and writes to them or to read-only
registers change nothing. Bits outside the fields of an RW register are ignored
on writes and read as zero. The ring never stalls.

======= ================== ====== ============ =====================================================
Address Register           Access Reset value  Fields
======= ================== ====== ============ =====================================================
0x00    ``ID``             RO     0x47534503   block identity and version, from release 2.1
                                               (0x47534502 in releases 1.2 and 2.0, 0x47534501
                                               in release 1.1)
0x01    ``THRESHOLD``      RW     0            15:0 stop threshold on the winning magnitude
0x02    ``SIDELOBE``       RW     0            6:0 range sidelobe offset SR, 13:8 Doppler offset SD
0x03    ``TDM``            RW     1            2:0 transmitter count NTX (2, 3 or 4, other values
                                               act as 1), NTX 3 from release 1.2 (as 1 in 1.1)
0x04    ``KERNEL_ADDR``    RW     0            6:0 kernel word address
0x05    ``KERNEL_LOW``     RW     0            31:0 low half of the kernel word
0x06    ``KERNEL_HIGH``    RW     0            31:0 high half; a write starts the kernel write
0x07    ``KERNEL_STATUS``  RO     0            0 write pending, 15:8 dropped kernel writes
0x08    ``TILES``          RO     0            31:0 tile slots completed (results packet sent)
0x09    ``ITERATIONS``     RO     0            6:0 targets extracted in the last completed tile
0x0A    ``FLAGGED``        RO     0            31:0 detections flagged, summed over tiles
0x0B    ``ERRORS``         RO     0            7:0 malformed tiles, 15:8 stale detection packets,
                                               23:16 detections beyond 256 of a stored packet,
                                               31:24 tiles with detections missing
======= ================== ====== ============ =====================================================

From release 1.2, ``NTX = 3`` gives two TDM images of each of the 16 strongest
targets, 21 and 43 Doppler bins past the target. ``NTX`` 2 and 4 give the same
images as in release 1.1. The images are given in the specification, under
"Ghost images and flags" and "ECO 1, from release 1.2".

Counters wrap, except the 8-bit fields of ``ERRORS`` and ``KERNEL_STATUS``,
which stop at 255. ``ERRORS`` 23:16 counts the detections beyond 256 that a
packet brings while it is stored, those taken before a deadline cuts the packet
included. Stray beats, stale packets and the rest of a cut packet are dropped
too but not counted there. The status registers 0x08 to 0x0B show the core's
counters as last copied across the crossing. They count from the last core reset, and
they read zero after a ring reset until the next copy arrives.

Kernel memory
~~~~~~~~~~~~~

The kernel memory holds 128 words of 64 bits. Word ``a = 64 * dim + 8 * k + w``
holds taps ``2w`` (bits 31:0) and ``2w + 1`` (bits 63:32) of the range kernel
(``dim = 0``) or the Doppler kernel (``dim = 1``) for offset code ``k``. A tap
is complex, with I in bits 15:0 and Q in bits 31:16 of its half, each a signed
value with 14 fraction bits (16,384 is 1.0).

A kernel write is made by writing ``KERNEL_ADDR``, ``KERNEL_LOW`` and then
``KERNEL_HIGH``. The write to ``KERNEL_HIGH`` sets the pending bit and sends
the word to the core. While the bit is set, a further write to ``KERNEL_HIGH``
is dropped and counted in ``KERNEL_STATUS``, and ``KERNEL_HIGH`` keeps its
value. Writes to ``KERNEL_ADDR`` and ``KERNEL_LOW`` are taken and read back as
usual, but the write in flight keeps the address and data of its own
``KERNEL_HIGH`` write, also when it is sent again after a core reset. The core
makes the write only while no CLEAN loop is running (idle, load or drain), so
every iteration of a tile uses the same kernels. A write made before a tile's
CLEAN loop starts, which includes a write made during the tile's load, is used
by that tile. A write that is still pending when a loop
starts is made after that loop ends and is used from the next tile on. A write
whose pending bit has cleared before a tile's first beat is accepted is
therefore always used by that tile. The pending bit clears once the core has
made the write and the crossing is idle again. When no CLEAN loop runs, it
clears within 8 ring cycles of the ``KERNEL_HIGH`` write, so a read of
``KERNEL_STATUS`` that reaches the block 9 or more ring cycles after that write
finds it clear. Software must read the bit as clear before each kernel write.
``KERNEL_LOW`` and ``KERNEL_HIGH`` read back the values last written, not the
memory.

Configuration transfer
~~~~~~~~~~~~~~~~~~~~~~

The ring registers ``THRESHOLD``, ``SIDELOBE`` and ``TDM`` are copied to the
core again and again, one copy at a time. The core keeps the last copy and
applies it at the start of each tile (when its first ``tile_in`` beat is
accepted). A copy takes at most 12 ring cycles, so a register written at least
25 ring cycles before a tile's first beat is accepted applies to that tile.
After a core reset the core accepts no tile until a copy has arrived.

Status (``TILES``, ``ITERATIONS``, ``FLAGGED``, ``ERRORS``) is copied from the
core to the ring the same way.

Resets
------

Each domain has its own active-low reset. A reset is asserted asynchronously at
the block's reset synchronizer and takes effect, asserted and released, on
edges of its own clock. Both clocks must run while a reset is asserted. Each
reset must stay low for at least 5 ``ring_clk`` cycles (50 ns), which covers
the synchronizer, the clock gates and the copy of the reset into the other
domain. The contents of the SRAMs (cube, kernel memory, target list and
detection store) are kept through both resets.

============== ==============================================================================
Reset          Effect
============== ==============================================================================
core reset     The tile in flight is discarded, with its detection packet, results packet and
               any open packet on ``det_in``. Every stream port is held not ready and not
               valid until the reset has ended. Status counters clear. Afterwards
               ``tile_in`` waits for a configuration copy, and ``det_in`` drops beats until
               a header. Packets cut by the reset are not completed: ``tile_out`` and
               ``res_out`` start afresh with the next tile, and a results packet always
               starts with a header beat. A kernel write in flight is made after the reset.
ring reset     The ring registers return to their reset values, no frame is forwarded during
               the reset (``ring_out_valid`` low), and a kernel write waiting in the ring node
               is either made or lost (pending clears). The core keeps its last configuration copy until the
               copy of the reset values arrives, and goes on processing tiles.
both           As both rows above.
============== ==============================================================================

The first cycle after a reset ends is an ordinary cycle. After a core reset
``tile_in_tready`` rises once a configuration copy has arrived, within 12 ring
cycles of the rise of ``core_rst_n`` (or of ``ring_rst_n``, if a ring reset
ends later). ``det_in_tready`` is high from the first cycle after the reset,
and a beat offered in that cycle is accepted. After a ring reset a frame
offered in the first cycle after it is forwarded and acted on.

Where requests meet
-------------------

=========================================== =====================================================
Requests that meet                          Outcome
=========================================== =====================================================
ring write to a configuration register      The copy in flight carries either the old or the new
while a copy is in flight                   value, never a mix; the next copy carries the new one.
ring write to ``KERNEL_HIGH`` while a       Dropped and counted, and ``KERNEL_HIGH`` keeps its
kernel write is pending                     value.
kernel write while a CLEAN loop runs        Held until the loop ends; made before the next tile's
                                            loop starts.
ring read and write of one register         Frames pass one at a time, so they are ordered on the
                                            ring.
ring read of a status register while a      Returns the old or the new copy, never a mix.
status copy arrives
header while a detection packet is open     The open packet ends (error bit 4) and the header
                                            starts a new one.
detection packet names an earlier tile      Dropped and counted.
detection packet names a later tile         Held; the current tile's detections are missing.
tile numbers that repeat or jump on         A header that names the last missed tile before any
``tile_in``                                 other header has been compared with a current tile is
                                            dropped as its late packet, and every other header is
                                            judged by the signed difference. If tile ``M`` misses
                                            its deadline and the next tile is ``M`` again, the
                                            first header ``M`` after the deadline is dropped and
                                            the second is the repeat's. If the first tile's packet
                                            never comes, the repeat loses its own packet and is
                                            reported missing.
``tile_in`` beat and a core reset in the    The reset wins; the beat is lost with the tile.
same cycle
=========================================== =====================================================
