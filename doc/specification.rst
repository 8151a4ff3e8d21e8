Flesherton-GSE specification
============================

Flesherton-GSE is the range-Doppler ghost suppressor of the imaging-radar
processor. It takes one beam tile at a time from the FFT stage, removes the
strongest point targets from it one by one (a CLEAN loop), writes the cleaned
tile back out, and flags the CFAR detections of that tile that lie on a
predicted ghost image of the tile's 16 strongest targets. The chip has one
engine, and it must clean 1,024 tiles in a 50 ms frame, which is 39,062 cycles
of the 800 MHz core clock for each tile.

The ports, stream formats, registers and resets are given in the interface
document. This document gives the algorithm bit-exactly, then the units,
pipeline, budgets, floorplan and clocking.

Algorithm
---------

The reference model in ``model/`` implements this section and is the judge of
every result at the ports. It holds the algorithm of release 1.1. From release
1.2 the judge is the ECO's patched copy of the model, which adds the TDM images
of ``NTX = 3`` (see "ECO 1, from release 1.2").

Tile storage
~~~~~~~~~~~~

A sample at range ``r`` (0 to 127) and Doppler ``d`` (0 to 63) lives in cube
bank ``r % 8`` at word address ``16 * (r / 8) + d / 4``, in lane ``d % 4`` of
the 128-bit word. Each bank is a 256 by 128 bit SRAM, and the eight banks hold
the tile exactly.

Magnitude
~~~~~~~~~

The magnitude of a sample ``(I, Q)`` is the alpha-max-beta-min estimate with
alpha 15/16 and beta 15/32::

    a = |I|, b = |Q|                 (17-bit unsigned; |-32768| = 32768)
    hi = max(a, b), lo = min(a, b)
    mag = (30 * hi + 15 * lo) >> 5   (16-bit unsigned, at most 46,080)

Peak search and ties
~~~~~~~~~~~~~~~~~~~~

Each iteration searches the whole tile as it stands after the earlier
iterations' subtractions. The search reads word address 0 to 255 in order, all
eight banks at once. The winner is the sample of the largest magnitude. Ties go
to the sample read first: the lower address, then the lower bank, then the
lower lane. The winner's range, Doppler, magnitude ``p`` and sample value ``A``
are kept.

Neighbours
~~~~~~~~~~

The winner's four neighbour magnitudes are taken from the same search pass:

============ ====================================================
Neighbour    Sample
============ ====================================================
``up``       ``(r - 1, d)``, or 0 when ``r = 0``
``down``     ``(r + 1, d)``, or 0 when ``r = 127``
``left``     ``(r, (d - 1) % 64)``
``right``    ``(r, (d + 1) % 64)``
============ ====================================================

Range does not wrap. Doppler wraps from bin 63 to bin 0.

Stop rule
~~~~~~~~~

Iterations are numbered from 0. Iteration ``t`` searches the tile. If the
winning magnitude is below ``THRESHOLD`` (``p < THRESHOLD``, unsigned), the
loop stops and nothing is extracted. Otherwise the winner becomes target ``t``
and is subtracted. The loop also stops after target 63, so a tile gives 0 to 64
targets, and a worst-case tile makes 64 searches and 64 subtractions.

Offset ladder
~~~~~~~~~~~~~

The fractional offset of the target in each dimension is coded as ``k`` from 0
to 7, which stands for an offset of ``(k - 4) / 8`` bin. With ``s = down - up``
for range and ``s = right - left`` for Doppler (signed), ``k`` is the number of
the seven multipliers ``m`` in -7, -5, -3, -1, 1, 3, 5 for which
``8 * s >= m * p`` holds. This rounds ``4 * s / p`` to the nearest offset
without a divider. The range code is ``kr`` and the Doppler code ``kd``.

Kernels and response
~~~~~~~~~~~~~~~~~~~~

The window is rows ``r0 - 8`` to ``r0 + 7`` and Doppler bins ``d0 - 8`` to
``d0 + 7`` (modulo 64) around the target at ``(r0, d0)``. Window index ``i`` is
``row - r0 + 8`` and ``j`` is ``(d - d0 + 8) % 64``, both 0 to 15. ``Kr[i]`` is
tap ``i`` of the range kernel for ``kr`` and ``Kd[j]`` tap ``j`` of the Doppler
kernel for ``kd``, as stored in the kernel memory. Kernels are normalized so
that ``Kr[8] * Kd[8]`` is 1, so the amplitude of the target is the peak sample
``A`` itself. Other taps are allowed and follow the same arithmetic below.

Every window sample ``X`` with a row inside 0 to 127 is replaced, in two's
complement arithmetic with ``>>`` an arithmetic shift::

    BI = sat18((AI * KrI[i] - AQ * KrQ[i] + 8192) >> 14)
    BQ = sat18((AI * KrQ[i] + AQ * KrI[i] + 8192) >> 14)
    CI = (BI * KdI[j] - BQ * KdQ[j] + 8192) >> 14
    CQ = (BI * KdQ[j] + BQ * KdI[j] + 8192) >> 14
    XI' = sat16(XI - CI)
    XQ' = sat16(XQ - CQ)

``sat18`` clamps to -131,072 to 131,071 and ``sat16`` to -32,768 to 32,767.
Window rows outside 0 to 127 are skipped. Samples outside the window are not
changed.

Target list and the 16 strongest
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each extracted target is recorded with its sample value ``A``, range, Doppler,
offset codes and iteration. The 16 strongest targets are the 16 with the
largest winning magnitudes, ties going to the earlier iteration. A tile with
fewer than 16 targets uses all of them.

Ghost images and flags
~~~~~~~~~~~~~~~~~~~~~~

For each of the 16 strongest targets at ``(r, d)`` the images are:

=================== ============================================== =========================
Image               Position                                       Present when
=================== ============================================== =========================
double bounce       ``(2r, 2d % 64)``                              ``2r <= 127``
range sidelobe      ``(r + SR, d)`` and ``(r - SR, d)``            ``SR != 0``, row in 0..127
Doppler sidelobe    ``(r, (d + SD) % 64)``, ``(r, (d - SD) % 64)`` ``SD != 0``
TDM ambiguity       ``(r, (d + q * 64 / NTX) % 64)``, ``q`` from   ``NTX`` is 2 or 4
                    1 to ``NTX - 1``
TDM ambiguity       ``(r, (d + 21) % 64)``, ``(r, (d + 43) % 64)`` ``NTX`` is 3, from
                                                                   release 1.2
=================== ============================================== =========================

Every other ``NTX`` (0, 1, 5, 6 and 7) acts as 1 and gives no TDM image. In
release 1.1, ``NTX = 3`` acts as 1 as well.

A detection at ``(rd, dd)`` lies within one bin of an image at ``(ri, di)``
when ``|rd - ri| <= 1`` and the circular Doppler distance
``min((dd - di) % 64, (di - dd) % 64)`` is at most 1. Its double bounce,
sidelobe and TDM flags are set when it lies within one bin of any image of that
kind of any of the 16 strongest targets. A malformed tile has no targets, so
its detections carry no flags.

Units and data flow
-------------------

The top level ``gse`` holds four units. The engine (``gse_engine``) owns the
cube buffer and the kernel memory and runs the CLEAN loop. The stream unit
(``gse_stream``) owns the four streams, the target list and the detection
store. The core link (``gse_core_link``) and the ring node (``gse_ring_node``)
are the two halves of the crossing between the core and the ring.

.. list-table::
   :header-rows: 1
   :widths: 16 14 50 20

   * - Function
     - Unit
     - Job
     - Storage
   * - Tile loader
     - stream
     - Accepts ``tile_in`` beats and writes each one as a word into the cube
     - none
   * - Cube buffer
     - engine
     - Eight banks with the address, write-data and read registers beside
       each bank
     - 8 x fakeram_256x128
   * - Peak search
     - engine
     - Reads all eight banks at one address a cycle (32 samples), takes the
       magnitudes and reduces them through a comparator tree into the running
       best and its four neighbours
     - none
   * - Sequencer
     - engine
     - Runs the iterations, compares the winning magnitude with the threshold
       in one stage, picks the offset codes and stops at 64 iterations or at
       the threshold
     - none
   * - Subtract engine
     - engine
     - Scales the kernels by the peak sample and subtracts the window,
       ``LANES`` complex samples a cycle
     - kernel memory, fakeram7_128x64
   * - Target list
     - stream
     - Records each extracted target and keeps the 16 strongest
     - fakeram7_128x64
   * - Ghost checker
     - stream
     - Stores up to 256 detections from ``det_in``, flags them against the
       images and sends ``res_out``
     - detection store, fakeram_256x64
   * - Drain
     - stream
     - Reads the cleaned tile word by word and sends it on ``tile_out``
     - none
   * - Core link
     - core link
     - Core half of the three crossings. Holds the configuration copy, the
       kernel write in flight and the status copy
     - flops
   * - Ring node
     - ring node
     - Ring stop and registers in the ring domain, ring half of the crossings
     - flops

A tile passes through three phases, one after the other. The loader writes it
into the cube at one beat a cycle, the engine cleans it in place with up to 64
iterations, and the drain reads it out at one beat a cycle. The ghost check of
the tile and its results packet run during the drain. From release 2.1 the
results of a late detection packet can end shortly after the drain (see "Cycle
budget"). The stream unit reaches the banks only through the cube stream port
of the engine, and only while ``cube_stream_owner`` is high. The engine's bank multiplexers are thus the one
path into the banks.

Bank mapping
~~~~~~~~~~~~

The storage rule is given in "Tile storage" above. Since a beat carries four
samples of one range bin, beat ``b`` of a tile is one whole word, written to
bank ``(b / 16) % 8`` at address ``16 * (b / 128) + b % 16``. A search cycle at
address ``a`` reads ranges ``8 * (a / 16)`` to ``8 * (a / 16) + 7`` at Doppler
bins ``4 * (a % 16)`` to ``4 * (a % 16) + 3``, a patch of 8 by 4 samples.

For example, the sample at range 21 and Doppler 38 lies in bank 5 at address
``16 * 2 + 9 = 41``, lane 2, with I in bits 79:64 and Q in bits 95:80. It
arrives in beat ``21 * 16 + 9 = 345`` and is searched in cycle 41, together
with ranges 16 to 23 and Doppler bins 36 to 39.

The up and down neighbours of a sample are in the adjacent bank at the same
address, except across a range octet (``r % 8`` of 7 and 0), where they are 16
addresses apart. The left and right neighbours are in the same word or one
address away, except across the wrap from bin 63 to bin 0, which is 15 addresses
within one octet. Each neighbour is therefore read within 16 cycles of its
sample and none after the last search read. The search keeps short delay lines
of the edge magnitudes and captures the running best's neighbours as they
pass, and no neighbour is read a second time. Because ties go to the sample
read first, the tree and the running best need no index compare.

Pipeline and turnaround
-----------------------

Each iteration searches the tile as the one before left it. The time from the
last search read to the first subtracted write is therefore paid 64 times a
tile. We call it the turnaround, and it is bounded at 20 cycles. Edges of
``core_clk`` are counted from the edge at which the banks capture the last
search read (edge 0). The bound is met when a bank captures the first
subtracted write at edge 20 or earlier. The table gives the pipeline as
built, at 2 lanes (the default) and 4.

======== ==================================================================
Edge     Step
======== ==================================================================
1        read register beside the bank, with the compare of ``|I|`` and
         ``|Q|``
2        magnitudes
3        compare within each word and between the two banks of a channel
         half
4        root compare
5        running best and its neighbours final
6        threshold compare (the stop decision is registered) and offset
         ladder, whose codes go straight into the first kernel address
7 to 22  kernel reads: the first two range words, Doppler words 0 and 1,
         then range and Doppler words in turn
11       bank captures the first window read
12 to 15 amplitude times range tap and lane products, each multiplier over
         two stages, then subtract and saturate
16       bank captures the first subtracted write at 4 lanes (``P = 5``)
17       bank captures the first subtracted write at 2 lanes (``P = 6``)
======== ==================================================================

The threshold compare on the winning magnitude is one stage, and an RTL
assertion checks that the decision is registered exactly one cycle after the
final winner. We call the latency from a bank's capture of a window read to its
capture of the write of the same word ``P``. The window read waits for the
decision rather than being issued speculatively, so the word waits in the bank
and not in delay registers. This costs nothing against the bound, which the
built pipeline meets with three edges to spare at 2 lanes. The plan had the
first window read at edge 7 and ``P = 9``, with the same first write at edge 16.

Crossings between the channels and the centre
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The banks and their registers sit at the channels, and the root compare,
sequencer and subtract lanes sit in the centre (see "Floorplan"). The
turnaround crosses between them three times:

1. the candidates of the four channel halves into the root compare (edge 3 to 4)
2. the window address back to the address registers beside the banks (edge 6 to 7)
3. the subtracted word back to the write registers beside the banks (edge 14 to 15)

A crossing runs about 50 um across and up to 90 um along a channel, and placed
timing can call for a register slice on it. Each crossing may take one slice at
most. A slice on the first crossing delays the read and the write. One on the
second delays the read, and the write is then held one more cycle so that
``P`` does not become 8. One on the third delays the write, which makes ``P``
10. Each slice therefore moves the first write by one edge, to edge 19 at 4
lanes with all three. At 2 lanes the first word takes one more cycle in the
lanes, which gives edge 20. Anything deeper must be taken out of the search
tail, or the window-address logic must be copied into each channel. An RTL
assertion checks the bound on every iteration.

Window walk
~~~~~~~~~~~

The window of a target at ``(r0, d0)`` is walked column by column. A column is
one word column of four Doppler bins in all 16 rows, and then the walk moves to
the next word column. A window with ``d0 % 4 = 0`` spans four word columns, any
other five. Doppler wraps within the octet, and the column after word 15 is
word 0 in the same bank. Lanes outside the window are written back unchanged,
since a bank write always covers the whole word.

Each column starts at its first in-range row, and the slots of out-of-range
rows come at the end of the column as bubbles. With ``k`` leading
out-of-range rows (``k = 8 - r0`` for ``r0 < 8``, else 0), slot ``s`` of a
column holds row ``r0 - 8 + ((k + s) % 16)``. Rows past 127 fall at the end by
themselves. A bubble takes its slot's time but reads and writes nothing. Slot
``s`` thus reads bank ``(r0 - 8 + k + s) % 8``, and since a column has 16
slots, the bank sequence stays consecutive modulo 8 over the whole walk.

``P`` must not be a multiple of 8. The walk reads bank ``(b + t) % 8`` in walk
cycle ``t``, and the word read in cycle ``t`` is written in cycle ``t + P``,
when the walk reads bank ``(b + t + P) % 8``. The two banks differ unless ``P``
is a multiple of 8. At 2 lanes a slot takes two cycles (bubbles too), the read
comes in its first cycle, and only a multiple of 16 would collide. The rule for
4 lanes thus covers both. The built engine has ``P = 5`` at 4 lanes and
``P = 6`` at 2 lanes. An enumeration of every window's bank schedule for ``P``
from 1 to 32 found collisions only at multiples of 8 (4 lanes) and of 16
(2 lanes). An RTL assertion checks on every cycle that no bank is read and
written in one cycle.

Dropping the bubbles instead of moving them is not safe. A window with nine
valid rows would then take nine cycles a column, and with ``P = 9`` each write
would meet the read of the same row in the next column, in the same bank.

*Peak at range 0* (``d0 = 10``). The window covers rows -8 to 7 and Doppler
bins 2 to 17, which lie in word columns 0 to 4. Rows -8 to -1 are out of range,
so ``k = 8``. Slots 0 to 7 of each column hold rows 0 to 7 in banks 0 to 7 at
address ``c`` (word column ``c``), and slots 8 to 15 are bubbles. The first read
is the first slot of the walk, captured at edge 7, and the first write comes at
edge 16. With ``P = 9`` the word of slot ``s`` is written in walk cycle
``s + 9``, which is a bubble or, for slot 7, the read of bank 0 in the next
column. Bins 0, 1, 18 and 19 are written back unchanged. Had the out-of-range
rows led each column, the first read would come in slot 8 and the first write
at edge 24, beyond the bound. Any peak at range 3 or less would break it.

*Peak at range 127* (``d0 = 37``). The window covers rows 119 to 134 and
Doppler bins 29 to 44 in word columns 7 to 11. No row leads out of range, so
``k = 0``, and rows 128 to 134 fall in slots 9 to 15 as bubbles. Slot 0 holds
row 119 (bank 7, address ``16 * 14 + c``) and slots 1 to 8 hold rows 120 to
127 (banks 0 to 7, address ``16 * 15 + c``). The next column starts with bank 7
in walk cycle 16, and the sequence runs on modulo 8. This window has nine valid
rows. With the bubbles dropped, row 119 of the second column would be read in
cycle 9, the cycle in which the word of row 119 of the first column is written
back to bank 7.

More lanes
~~~~~~~~~~

``LANES`` is 2, 4 or 6 and changes only the tile time. At 4 lanes a word is
done each cycle. At 2 lanes a word is read once, its lanes 0 and 1 go through
the two complex lanes in the slot's first cycle and lanes 2 and 3 in the
second, and the word is written once. The first half waits in a register for
the second. At 6 lanes the engine would take a word
and a half a cycle from two banks. That walk needs ``P % 16`` to avoid 0, 5, 6,
10 and 11, the 16 range taps held in registers (one kernel port cannot deliver
them), and two write paths for the cycles that finish two words. The first
synthesis did not call for it, so it is not built, and elaboration stops for
any ``LANES`` other than 2 or 4.

The first synthesis counted 72,759 cells at 4 lanes and 65,429 at 2, against a
planned size of about 50,000 placed instances. We therefore build 2 lanes,
which come nearer the planned size and still leave the tile time 21% under its
limit. The counts by unit and the reasons are in the run record of the first
synthesis.

Cycle budget
------------

Load, loop and drain run one after the other, and the ghost check runs inside
the drain. A worst-case tile makes 64 searches and 64 subtractions of windows
that are not word-aligned (five columns). The streams run at full rate.

============================================= ============ ============
Step                                          4 lanes      2 lanes
============================================= ============ ============
load, one beat a cycle                        2,048        2,048
search, 256 addresses                         256          256
turnaround bound                              20           20
window walk, 5 columns of 16 slots            80           160
write-back of the last word (``P``)           9            9
one iteration                                 365          445
64 iterations                                 23,360       28,480
drain, one beat a cycle                       2,048        2,048
worst-case tile                               27,456       32,576
limit (1,024 tiles in 50 ms at 800 MHz)       39,062       39,062
margin                                        11,606 (30%) 6,486 (17%)
============================================= ============ ============

Because the turnaround already holds one ``P``, the sum is high by about one
``P`` an iteration. We keep that for the hand-overs between iterations and
between the phases. A tile whose windows are all word-aligned takes four
columns, which gives 349 and 413 cycles an iteration, and 26,432 and 30,528
cycles a tile.
The engine measures 399 cycles an iteration at 2 lanes for a word-aligned
window and 431 otherwise (335 and 351 at 4 lanes). The workload run of the
testbench sends two tiles back to back, each with 64 iterations whose windows
mix word-aligned and other ones, and measures the tile time from the first
accepted ``tile_in`` beat to the last ``tile_out`` beat. This workload tile
takes 30,959 cycles at 2 lanes and 26,207 at 4 lanes. It is not the worst
case, since 64 windows that are not word-aligned already take
``64 * 431 + 2 * 2,048 = 31,680`` cycles at 2 lanes. The table above is the
plan's budget and stays as the bound we design to, and both lie within the
limit of 39,062.

Late detection packets, from release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ghost check starts once the drain has started and the tile's detections
are settled. It reads each stored detection and writes it back with its flags
on the detection store's single port, so it takes two cycles a detection, and
the results packet follows at one beat a cycle. A tile is let in only once the
drain and the results packet of the tile before are both complete. In release
2.0 a packet settled at most 1,024 cycles into the drain, and its results ended
well before the drain's last beat. With the deadline of 1,280 cycles of
release 2.1 a late packet can push its results past the drain, and the next
tile's load then waits for them.

We count cycles from ``S``, the cycle of the drain's start pulse, which the
interface places at ``F - 7`` from the first ``tile_out`` beat. The worst case
has 256 detections and 64 targets, ``tlast`` accepted in ``S + 1,279`` (the
last cycle that meets 1,280), and both outgoing streams at full rate.

============= ==================================================================
Cycle         Event
============= ==================================================================
``S + 7``     first ``tile_out`` beat offered
``S + 1,279`` ``tlast`` accepted on ``det_in``
``S + 1,280`` ``tlast`` handled at count 1,279, and the tile's detections settle
``S + 1,281`` ghost check starts
``S + 1,282`` first store read, then one read every second cycle
``S + 1,792`` read of detection 255 (``1,282 + 2 * 255``)
``S + 1,797`` write-back of detection 255, five cycles after its read
``S + 1,798`` check done, and the results sender starts
``S + 1,803`` results header offered, five cycles after the start
``S + 2,054`` last ``tile_out`` beat (``7 + 2,047``)
``S + 2,123`` last of the 321 results beats (``1,803 + 320``)
============= ==================================================================

The check is thus done about 1,800 cycles after the drain starts, still
inside the drain, but the results end ``2,123 - 2,054 = 69`` cycles after the
drain's last beat. In general, take a packet stored up to its ``tlast``, with
``D`` detections (at least one), ``T`` targets and ``tlast`` accepted in
``S + n`` with ``n`` at least 0. Its check is done in ``S + n + 2D + 7``, and
the last results beat comes in ``S + n + 3D + T + 12``. The slot therefore
grows by ``n + 3D + T - 2,042`` cycles where that is positive. For a packet
that meets 1,024 cycles it is at most -187, so only the added window can grow
the slot, and the full packet does so from ``n = 1,211`` on. The tile time,
which ends at the last ``tile_out`` beat, does not change.

============================================= ============ ============
Slot                                          4 lanes      2 lanes
============================================= ============ ============
worst-case tile, from the table above         27,456       32,576
results after the drain, late packet          69           69
worst-case slot                               27,525       32,645
limit (1,024 tiles in 50 ms at 800 MHz)       39,062       39,062
margin                                        11,537 (30%) 6,417 (16%)
============================================= ============ ============

With the same growth, the workload tile of 30,959 cycles at 2 lanes gives a
slot of ``30,959 + 69 = 31,028`` cycles. In the testbench's case of 256
detections, 64 targets and ``tlast`` on the last cycle that meets 1,280, the
last ``res_out`` beat comes 69 cycles after the last ``tile_out`` beat.

Clocks, resets and crossings
----------------------------

============ ========= ============== ===========================================
Clock        Frequency Reset          Units
============ ========= ============== ===========================================
``core_clk`` 800 MHz   ``core_rst_n`` engine, stream unit, core link
``ring_clk`` 100 MHz   ``ring_rst_n`` ring node
============ ========= ============== ===========================================

The two clocks are asynchronous to each other. Each reset enters a reset
synchronizer (``gse_reset_sync``) of its own domain. Its two flops are the only
ones with an asynchronous reset, and its output ``reset`` is a clocked copy that
asserts on the first edge after the pin falls and releases on the third edge
after it rises. That clocked copy drives every other flop of the domain, the
SRAM enables and the handshakes of the ports. All other flops can then be scan
flops, since ASAP7 has no scan flop with an asynchronous reset, and no SRAM
enable or port handshake sees a reset edge at an arbitrary phase. The edge
between the pin falling and the clocked copy rising is ordinary operation. The
effects of each reset at the ports are given in the interface document, under
"Resets".

Clock gates
~~~~~~~~~~~

Each unit has its own clock gate (``gse_clock_gate``), open while the unit is
busy or its domain is in reset, with the test enable on ``scan_en``. The units
behind closed gates therefore still see their synchronous reset. The gate
latches its enable while the clock is low and pulses from the first edge after
the clocked copy rises, which is the edge on which the flops behind it reset.
The flops of the stream and ring handshakes sit on ungated clocks.

Synthesis also turns register enables into clock gates, one gate for each
group of 8 or more register bits that share an enable, which is 499 gates over
7,320 of the 7,425 enable bits (release 1.1). ASAP7 has no flop with an enable,
so each gate replaces the bits' hold multiplexers, and the bits are clocked
only on the cycles that load them. Most such groups sit behind their unit's
gate, so 488 of the inferred gates hang on a unit gate's gated clock, two gate
levels below the tap. Each inferred gate takes ``scan_en`` on its test enable
after the floorplan, like the instantiated ones. An enable that is late keeps
its multiplexer.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

Each domain's clocked reset is synchronized into the other domain by a two-flop
synchronizer (``gse_sync``) and returns that side's half of every handshake to
idle. A reset must last until the other side's half is idle, because the
resetting side must not take a stale request or acknowledge when it leaves
reset. The release through the reset synchronizer (three edges) covers the two
edges in which the resetting side's own synchronizer sees the idle level. The
table counts each step in cycles of the clock that takes it.

=================================================== ======== ==================
Step after the pin falls                            Cycles   Bound, ring cycles
=================================================== ======== ==================
clocked copy asserts (reset synchronizer)           1        1
flops take it, through their clock gate             1        1
first clean sample in the other domain              1        1
second flop of its synchronizer                     1        1
handshake flops of the other side back to idle      1        1
total                                               5        5
=================================================== ======== ==================

Counting each step at the ring period gives 5 ring cycles (50 ns), which is
the minimum length of both resets. For a core reset the first two steps take
core cycles, and the worst case is 3.25 ring cycles. For a ring reset the last
three take core cycles, and the worst case is 2.4 ring cycles. Both clocks must
run while either reset is asserted.

Crossings
~~~~~~~~~

Configuration, kernel writes and status cross in three bundles, each with a
four-phase level handshake. The sender raises its request, the receiver raises
its acknowledge, the sender drops the request, and the receiver drops the
acknowledge. Each request and acknowledge passes a ``gse_sync`` in the
receiving domain.

========== ============= ===== ==================================================
Bundle     Direction     Bits  Fields
========== ============= ===== ==================================================
config     ring to core  32    threshold 15:0, SR 22:16, SD 28:23, NTX 31:29
kernel     ring to core  71    data 63:0, address 70:64
status     core to ring  103   tiles 31:0, iterations 38:32, flagged 70:39,
                               errors 102:71
========== ============= ===== ==================================================

The sender loads its bundle register only while its handshake is idle, and
holds it while a request is outstanding. The receiver captures when its
synchronized request is high and its acknowledge low. The bundle register has
no reset, so a reset of the sender cannot change a bundle while the receiver
captures it. After a reset of either domain both halves are idle, and no
transfer is torn or repeated.

=============================================== ============== ================================
Signal                                          Crossing       Scheme
=============================================== ============== ================================
``config_request``, ``kernel_request``          ring to core   two-flop synchronizer
``config_acknowledge``, ``kernel_acknowledge``  core to ring   two-flop synchronizer
``status_request``                              core to ring   two-flop synchronizer
``status_acknowledge``                          ring to core   two-flop synchronizer
``config_bundle``, ``kernel_bundle``            ring to core   held under the handshake
``status_bundle``                               core to ring   held under the handshake
``core_reset`` (as ``core_in_reset``)           core to ring   two-flop synchronizer
``ring_reset`` (as ``ring_in_reset``)           ring to core   two-flop synchronizer
``core_rst_n``, ``ring_rst_n``                  pin to domain  reset synchronizer
=============================================== ============== ================================

Configuration and status are copied continuously. The ring node sends a new
copy of ``THRESHOLD``, ``SIDELOBE`` and ``TDM`` each time the config handshake
is idle, and the core link sends the status counters back the same way. The
core link raises ``config_valid`` when the first copy after a core reset has
arrived, and ``tile_in_tready`` stays low until then. No tile is cleaned with
the reset values. The stream unit takes its copy of the configuration for
each tile when the tile's first beat is accepted. Copy time and the resulting
write-to-tile rule are in the interface document, under "Configuration
transfer".

Kernel writes cross one at a time. The ring node holds one in flight and
shows it in the pending bit. The core link holds ``kernel_write_valid`` with
the address and data until the engine answers with ``kernel_write_done``. The
engine grants the write only outside the CLEAN loop (not between
``loop_start`` and ``loop_done``). A window walk cannot mix old and new taps,
and all iterations of a tile use one kernel set. Across a core reset the
ring node keeps the write pending and sends it again once the reset has ended.
A write that the core had made already is then made twice, which leaves the
same word. The register-level behaviour is in the interface document, under
"Kernel memory".

Modes and test
--------------

========= ======================= ======================= ===========
Mode      ``core_clk``            ``ring_clk``            ``scan_en``
========= ======================= ======================= ===========
func      800 MHz                 100 MHz                 low
shift     100 MHz, from tester    100 MHz, from tester    high
========= ======================= ======================= ===========

The design is full scan, with the 17 chains of the interface document split by
clock domain so that no shift path crosses between the clocks. At 10,000 to
12,000 flops a core chain holds about 700. After the floorplan the flops are
swapped to SDFH scan flops, and after the first global placement the chains are
stitched by location. Once the clock tree is built they are stitched again in
the order of a depth-first walk of each domain's tree, so that neighbours in a
chain mostly hang on the same clock leaf and a shift path sees almost no skew.
Because SDFH has only a QN output, each chain inverts at every stage, and the
tester and the scan shift simulation expect the pattern inverted once for each
flop passed.

The two flops of each reset synchronizer stay off the chains because they have
an asynchronous reset. No chain ends on the first stage of a synchronizer,
because that flop can go metastable in functional mode and would drive
``scan_out``. The clock gates are transparent while ``scan_en`` is high. A scan
shift simulation pushes a pattern through all 17 chains.

Floorplan
---------

The outline is a rectangle 1.2 times as wide as it is tall, sized for a
starting utilization of 52%. Our estimate is 7,500 um2 of scan-inserted cells
(10,000 to 12,000 scan flops at 0.36 um2 take about half of it) and 12,660 um2
of macros.

================= ================================ ===== ============ =========
Macro             Use                              Count Size, um     Area, um2
================= ================================ ===== ============ =========
fakeram_256x128   cube banks                       8     16.72 x 84   11,235.8
fakeram7_128x64   kernel memory, target list       2     16.72 x 21.6 722.3
fakeram_256x64    detection store                  1     16.72 x 42   702.2
total                                              11                 12,660.4
================= ================================ ===== ============ =========

The core area is ``(7,500 + 12,660) / 0.52 = 38,770 um2``. With a width of 1.2
times the height, the height is ``sqrt(38,770 / 1.2) = 179.7 um``, so we take a
core of 216 by 180 um (51.9%). Two bank rows take ``2 * 84 = 168 um``, and we
keep at least 7 um for the gap between the rows and the clearance at the north
and south edges. The core must therefore be at least 175 um tall. If the cells come in
below about 6,450 um2, the outline stays at its smallest, 210 by 175 um, and the
utilization falls below 52%. The first synthesis replaces the estimate.

The banks are 16.72 by 84 um with all signal pins on one long edge on M4, and
obstructions on M1 to M4 only. Signals cross them on M5 to M7. Two rows of
four banks fill the height in four columns, and each pair of columns faces a
channel with its pins. The widths below are for a 216 um core. The floorplan
script derives them from the outline and keeps the order.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Region, west to east
     - Width, um
     - Contents
   * - west strip
     - 10
     - tile stream register slices, hold buffers of the inputs
   * - bank column 0
     - 16.72
     - pins facing east
   * - channel A
     - 24
     - read registers, magnitudes, first compare levels, write multiplexers
       and hold buffers of columns 0 and 1
   * - bank column 1
     - 16.72
     - pins facing west
   * - centre
     - 40
     - comparator root, running best, sequencer, subtract lanes, kernel memory
       at mid-height
   * - bank column 2
     - 16.72
     - pins facing east
   * - channel B
     - 24
     - as channel A, for columns 2 and 3
   * - bank column 3
     - 16.72
     - pins facing west
   * - east region
     - about 51
     - ghost checker, detection store and target list near the south edge,
       ring node near the north edge west of the keep-out

The east region takes the rest,
``216 - 10 - 4 * 16.72 - 24 - 40 - 24 = 51.1 um``.

Bank orientations
~~~~~~~~~~~~~~~~~

In R0 a bank has its pins on the west edge and its clock pin at the top. The
bottom row is placed R0 or MY and the top row MX or R180, so every bank's clock
pin lies at the gap between the rows. Macros are never turned by 90 degrees,
since their pins are on horizontal M4. The gap is too narrow for rows with
taps and is kept free of cells.

Banks 0 to 3 face channel A and banks 4 to 7 channel B, so each pair that the
search compares at edge 3 shares a channel.

============= ============== ============== ==============
Column        Pins facing    Bottom row     Top row
============= ============== ============== ==============
0             east           bank 0, MY     bank 2, R180
1             west           bank 1, R0     bank 3, MX
2             east           bank 4, MY     bank 6, R180
3             west           bank 5, R0     bank 7, MX
============= ============== ============== ==============

Keep-out and pins
~~~~~~~~~~~~~~~~~

A 25 um square at the die's northeast corner is kept out for the chip's process
and aging monitor, with no cells and no routing on M1 to M7. Pins are placed by
side from their prefixes, and none lies in the span of the keep-out. The port
budgets of each side are listed under "Grade 1 setup and timing".

======================================== ======= ======= ==================================
Ports                                    Side    Pins    Note
======================================== ======= ======= ==================================
``tile_in_*``, ``tile_out_*``            west    294     beside the cube
``det_in_*``, ``res_out_*``              south   136     toward the tracker
``ring_*``, ``core_*``, ``scan_*``       north   131     ``core_clk`` above the centre
======================================== ======= ======= ==================================

On the west edge 294 pins share 180 um of M4 tracks at a 0.048 um pitch, about
one pin in 13 tracks.

Hold room at the macros
~~~~~~~~~~~~~~~~~~~~~~~

Every fakeram input needs 50 ps of hold, 55 ps with the macro derate, and the
8 ps hold uncertainty on top. A register beside the bank gives about 27 to 37
ps of clock-to-output at FF, which misses by 26 to 36 ps, and each input needs
delay cells. The macros have ``8 * 138 + 2 * 73 + 74 = 1,324`` input
pins besides their clocks. At up to three delay cells of about 0.07 um2 a pin,
a bank needs about 30 um2 beside its pins, an eighth of a 3 um strip along its
84 um edge. The channels keep that room. The delay cells, scan flops and
clock gates that the platform's dont-use list bars are freed for the flow.

Spare cells
~~~~~~~~~~~

For fixes in metal only, the layout carries spare cells in groups of eight: a
NAND2, a NOR2, an inverter at drive 1 and one at drive 2, a BUFx2, an AOI21, an
OAI21 and an SDFHx1 scan flop, all LVT, with a TIELOx1 of the group's own that
ties all their inputs low. The gates are the smallest of each kind that the
repairs may use (the ``xp`` sizes are barred), and together they make most
small fixes, a multiplexer or a gated enable among them. The group count is 1%
of the placed standard cells, taps counted and fill not, divided by eight. In
release 2.0 the groups are added to 78,700 placed cells, so the layout holds 98
groups (784 spare cells and 98 tie cells, about 98 um2). The groups are added after global
placement and legalized with the rest. Each region gets groups in proportion to
its cells: the west strip, both channels, the centre, the east region south of
the gap's middle (ghost checker) and north of it (ring node), and any strip of
rows above or below the banks. No group lies in the keep-out, the hold strips
or the row gap, or within 3 um of the clock trunk's column and of its branch
line along the gap. The floorplan check holds the spare cells to 0.8% to 1.2%
of the placed cells and each region's groups to its share within one group
and 20%.

Clock tree and power
--------------------

The clock enters from the north above the centre. A trunk on M7 runs down the
centre to the gap between the bank rows, and M6 branches run east and west
along the gap to a tap for each channel, the centre, the west strip and the east
region. The bank clock pins lie at the gap, next to the branches. Leaf trees
below the last buffer level use M2 to M5. Clock nets above the last buffer
level are routed on M6 and M7 only. The clock-tree stage copies each gate,
inner gates too, into every region that holds its registers and builds the
trees of the inner gates first, so that the trees above them count their
delay. A gate whose registers lie within one cluster's span (20 um, 24
registers) drives them itself, at the ICGx5 size and placed at their centre,
unless they would see more than 35 ps of transition, in which case it gets a
tree. Every SRAM is clocked ahead of the registers that launch into it: its
clock buffer moves up its branch until the macro's clock leads the earliest of
those registers by 50 ps at FF, so that the 55 ps of hold at its inputs is met
by the clock rather than by delay cells. The lead costs setup into the macros,
whose launching registers sit beside them, and adds to the slack out of them. A
macro behind a unit gate (detection store, target list) stays behind that
gate's net, and its lead is smaller (13 and 30 ps).

Several macros can climb to one net near the root of a tap's tree, and from
there to the banks at the die's edge is some 75 um, which no single clock net
spans within 40 ps at SS, even on M6 and M7. The macro buffers on such a net
are therefore moved to a net of their own. It is driven by a feed buffer at
their mean place, which hangs on a second feed beside the buffer one level up.
Each macro keeps its number of buffer levels, and its span is cut in two. For
example, in ``gse`` banks 0, 2 and 3 and the kernel memory climb to one net
whose driver sits at x = 105 um, while banks 0 and 2 sit at x = 32 um. Their
feed stands at their mean place (50, 101 um), and its input comes from beside
the buffer above.

The trunk report, written from the routed
database, shows the trunk wire by layer and must show no trunk segment below M6
longer than 3 um outside pin access. Clock nets keep transitions under 40 ps at
every corner. The tree is built on placement estimates, so a stage after
routing extracts every clock net at SS and moves the driver of a net over 40 ps
to the mean place of its loads, legalizes it alone and routes its two nets
again. A net over the limit whose driver is one of the trunk buffers, which
the floorplan places, stops the stage.

The block's supply pins are its M9 straps. The macros' supply pins are M4
strips, which the M5 straps over them reach.

====== ========== ========= ================== ===================================
Layer  Direction  Width, um Pitch a rail, um   Note
====== ========== ========= ================== ===================================
M1, M2 horizontal 0.018     0.54               rails on the rows
M5     vertical   0.12      5.4
M6     horizontal 0.288     5.4
M7     vertical   0.544     43.2, in pairs     and two more pairs, see below
M8     horizontal 1.6       21.6
M9     vertical   1.6       21.6               supply pins
====== ========== ========= ================== ===================================

The M8 straps reach the cells only through M7, so the M7 pairs set how far the
current runs along the thin M6 straps. M7 is kept sparse so that the clock
trunk has tracks. The pairs stand every 43.2 um from 10.8 um inside the core's
west edge, and two more are added. One stands 10.8 um inside the east edge, so
that the east region keeps a pair on any core width. The other stands over the
kernel memory, its VDD strap 3 um west of the memory's middle, which is the
trunk's line. The kernel memory draws its current on its middle column, and
without that pair the current would reach it along M6 from pairs 7 and 36 um
away. The vias from M6 to M7 use a cut pitch of 0.078 um and those from M8 to
M9 one of 0.114 um, because the default arrays break the deck's cut spacing.

The static drop must stay within 3% on each rail, which is 21 mV of the 0.7 V
typical supply. Each bank is assumed to draw 3 mW and each other macro 1.5 mW
beyond its Liberty power, ``8 * 3 + 3 * 1.5 = 28.5 mW`` (about 41 mA) in all,
on top of the power of the workload run, which comes to about 69 mW at
937.5 MHz. In the chip the drop of the chip's feed up to the block's straps
adds to the block's own. The block takes at most 2.0% (14 mV), measured by the
sign-off's IR check with ideal supplies on its M9 pins, so the chip keeps at
least 1.0% (7 mV) from its bumps to those pins.

Grade 1 setup and timing
------------------------

A build script derives the Grade 1 setup from the installed kit and only
tightens it. The kit's decks apply unchanged.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Setting
   * - Corners
     - setup at SS (0.63 V, 100 C), hold at SS and FF (0.77 V, 0 C), TT
       (0.7 V, 25 C) for power and drop
   * - Cell derate at SS
     - late 1.12 (5% OCV and 7% for ten-year aging), early 0.95, so hold
       gets no credit from aging
   * - Cell derate at TT and FF
     - late 1.05, early 0.95
   * - Net derate
     - 5% early and late at every corner
   * - Macro derate
     - 10% early and late at every corner, since the fakeram macros have only
       a typical view, with the 7% aging added at SS (late 1.17)
   * - Uncertainty
     - setup 40 ps, hold 8 ps
   * - Transition
     - at most 75 ps on data nets and 40 ps on clock nets
   * - Layers
     - signals on M1 to M7, M8 and M9 power only, clock nets above the last
       buffer level on M6 and M7
   * - Vt mix
     - LVT as the base, RVT where timing allows, SLVT at most 25% of the
       standard-cell instances (taps, fill and decap aside)

At SS a cycle leaves ``1,250 - 40 = 1,210 ps``, which the late derate turns into
about 1,080 ps of library delay. We plan with about 30 gate levels a cycle, and
a 16 by 16 multiply takes two stages. The bank's clock-to-output is 218 ps,
255 ps with the macro derate and aging at SS, a fifth of the cycle. Each bank
output is therefore registered beside its bank, and the magnitudes start in
the next cycle.
Figures that rest on the macros' typical view are estimates.

==================================== ======= ============== ==============
Interface                            Clock   Input delay    Output delay
==================================== ======= ============== ==============
``tile_in_*``, ``tile_out_*``        core    500 ps         500 ps
``det_in_*``, ``res_out_*``          core    625 ps         625 ps
``ring_in_*``, ``ring_out_*``        ring    4 ns           4 ns
clocks, resets and scan ports        either  40% of period  40% of period
==================================== ======= ============== ==============

Each input is driven by a BUFx4 cell and each output drives 10 fF. In shift
mode all ports take 40% of the 10 ns shift period.

Sizes
-----

The plan's estimates were corrected by the first synthesis and placement of
the whole design (run r05 of the run table). The design is larger
than planned mainly because the search carries each candidate's four
neighbour magnitudes through the comparator tree (about 20,000 cells in its
four channels), the lanes' multipliers are split into byte products for the
clock, and the Grade 1 transition limit of 75 ps makes placement add many
buffers.

=================================================== ================ ============= =============
Item                                                Plan estimate    Release 1.0   Release 1.1
=================================================== ================ ============= =============
synthesized cells                                   45,000           65,429        57,176
clock gates from synthesis                                           0             499
flops                                               10,000 to 12,000 12,282        12,282
standard-cell area at synthesis                     7,500 um2        8,908 um2     8,184 um2
standard-cell area with scan, at the floorplan      7,500 um2        10,080 um2    9,356 um2
placed standard cells (taps aside)                  50,000 to 55,000 103,591       72,987
routed standard cells with hold buffers                              112,111       77,671
hold buffers                                        1,300 to 4,000   8,980         2,273
macros                                              11, 12,660 um2   11            11
core                                                216 by 180 um    229.608 by    226.044 by
                                                                     190.620 um    187.650 um
die                                                                  233.928 by    230.364 by
                                                                     194.940 um    191.970 um
utilization at the start and after placement        52%              52.0%, 58.9%  51.9%, 56.0%
utilization after routing                                            60.6%         57.4%
scan chains, core and ring                          16 and 1         16 and 1      16 and 1
worst-case tile, budget                             32,576 cycles
workload tile, testbench                                             30,959 cycles 30,959 cycles
=================================================== ================ ============= =============

Release 1.0 is run r09 and r19, release 1.1 runs r23e and r25. The core
chains hold 743 or 744 flops and the ring chain 378 in both.

Hold buffers come with the clock tree and routing, so only the routed count
holds them (``make hold-cells`` sorts them by the pins they delay). In release
1.0, 3,987 of the 8,980 delayed SRAM inputs and 3,297 scan inputs. Release 1.1
clocks each SRAM ahead of the registers that launch into it and stitches the
chains again along the clock tree, and of its 2,273 hold buffers 1,824 delay
flop data inputs, 177 scan inputs, 126 output ports, whose minimum output delay
is 0, and 90 other logic.

RTL freeze
----------

The RTL was frozen at commit ``d8de582``, the last commit that changed
``rtl/`` before release 1.0. From the freeze on, an RTL change needs a reason
from a report, a review or a failing test, and each such change is listed in
this section with that reason. None was made for release 1.1. Release 1.2 made
one change, as a patch that left ``rtl/`` as it was. From release 2.0 the base
is ``d8de582`` with ECO 1 applied in ``rtl/``, and every later change is listed
below with the report that called for it. Release 2.1 makes one change, again
as a patch that leaves ``rtl/`` as it is. Release 3.0 adds the derivative's
units in a folder of their own. Release 3.1 lays both designs out anew, so ECO
2 is applied in ``rtl/`` and the tile-matching repair is made there. Release
3.2 lays both out anew again for one more term in that repair.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Release
     - Change
     - Reason
   * - 1.2
     - ECO 1: TDM images for ``NTX = 3`` in the ghost checker
       (``gse_ghost_check``), and ``ID`` 0x47534502 in the ring node
       (``gse_ring_node``)
     - A late change of function. The routed database of release 1.1 is
       signed off, so the change is made as an ECO on that database. The
       frozen sources stay as they are, and the change is a patch that the
       build applies to a copy (see "ECO 1, from release 1.2").
   * - 2.0
     - ECO 1 applied in ``rtl/``, with its testbench, model and cases
     - Release 2.0 is a new database, so the change of release 1.2 becomes
       part of the source. The RTL then equals the patched copy that release
       1.2 signed off.
   * - 2.1
     - ECO 2: the deadline constant of the detection checker
       (``gse_checker``) from 1,024 to 1,280 cycles, a late flag beside its
       error flags, the flag as a fourth detection error bit into the results
       header (``gse_stream``), and ``ID`` 0x47534503 in the ring node
       (``gse_ring_node``)
     - A change of function for release 2.1. Release 2.0 raised ``core_clk``
       to 937.5 MHz, so the deadline of 1,024 cycles shrank from 1.28 us to
       1.09 us, while the CFAR stage that sends the detections works in time.
       The routed database of release 2.0 is signed off, so the change is made
       in metal on that database, and the RTL change is a patch that leaves
       ``rtl/`` as it is (see "ECO 2, from release 2.1").
   * - 3.0
     - The derivative ``gse_b4``: the cube (``gse_cube``, ``gse_cube_bank``)
       on four wide banks behind a new wrapper (``gse_sram_256x256``), the
       row buffer in its stream write path (``gse_row_buffer``, new), and the
       window walk on pairs of rows (``gse_subtract``, ``gse_engine``), in
       ``b4/rtl/`` beside the 2.1 sources
     - The next chip's memory set has no 256 by 128 SRAM. The derivative is a
       second design, so ``rtl/`` and release 2.1 stay as they are, and its
       file list puts ``b4/rtl/`` ahead of the unchanged 2.1 units (see "The
       derivative gse_b4, from release 3.0").
   * - 3.1
     - ECO 2 applied in ``rtl/``, and a record of the last tile that missed
       its deadline in the detection checker (``gse_checker``), against which
       every header is compared first
     - A late detection packet was held for the next tile and judged against
       its number, so after a step back or a repeat in tile numbers it took
       later tiles' detections away or was stored as another tile's. The
       testbench's tile-matching case shows both (see "Tile-matching repair,
       from release 3.1"). Both designs are laid out anew for it, and ECO 2
       becomes part of the source as ECO 1 did in release 2.0.
   * - 3.2
     - The record of the last missed tile in ``gse_checker`` is also cleared
       when a header is compared with the tile in flight
     - The record outlived the point after which the missed tile's packet
       could still come in tile order, so when a plain count came round to
       that number again, 65,536 tiles later, the tile lost its own packet.
       The testbench's case ``missed_compared`` shows it. Both designs are laid
       out anew for it.

The outline follows from the synthesized area and the starting utilization of
52%. Release 1.1 keeps the RTL and lets synthesis infer clock gates, which
removes the enable multiplexers, so the floorplan's cell area fell from
10,079.8 to 9,356.4 um2 (7.2%). The outline was therefore derived again by the
same rule, and the floorplan script laid the regions out on it. The core of
187.65 um leaves no room for the north strip, so the top bank row starts on the
highest row that keeps it inside the core.

============================ ================================ ================================
Item                         Release 1.0                      Release 1.1
============================ ================================ ================================
die                          233.928 by 194.940 um, 45,601.9  230.364 by 191.970 um, 44,223.0
                             um2                              um2
core                         229.608 by 190.620 um, 43,767.9  226.044 by 187.650 um, 42,417.2
                             um2                              um2
ratio of width to height     1.2000 (die)                     1.2000 (die)
starting utilization         52.0% of the core                51.9% of the core
============================ ================================ ================================

ECO 1, from release 1.2
-----------------------

Release 1.2 adds the TDM ambiguity images of three transmitters and a new
version in ``ID``. Because release 1.1 is signed off, the change is made as an
ECO on its routed database rather than by a new layout. Everything not named in
this section is as in release 1.1.

Function
~~~~~~~~

The ``TDM`` register keeps its 3-bit field NTX and its reset value 1. From
release 1.2, ``NTX = 3`` gives two TDM images of each of the 16 strongest
targets, at the Doppler bins nearest to 64/3 and 128/3 past the target. The
image of a target at ``(r, d)`` with offset ``c`` lies at
``(r, (d + c) % 64)``.

============= =============== ==========================
NTX           Offsets, bins   Release
============= =============== ==========================
2             32              1.1 and 1.2
3             21 and 43       1.2 (none in release 1.1)
4             16, 32 and 48   1.1 and 1.2
0, 1, 5 to 7  none            1.1 and 1.2
============= =============== ==========================

Note that the offsets of ``NTX = 3`` are rounded to the nearest bin. An integer
division ``q * 64 / NTX`` would give 42 for the second image, not 43. The
within-one-bin rule, the double bounce and sidelobe images and the three flags
are unchanged.

For example, take a target at ``(40, 50)`` with ``NTX = 3``. Its images lie at
``(40, 7)`` and ``(40, 29)``, since ``50 + 21 = 71`` and ``50 + 43 = 93`` wrap
to 7 and 29. With this target alone, the TDM flag is set for a detection in
rows 39 to 41 at Doppler bins 6 to 8 or 28 to 30, such as ``(41, 8)``, and not
for ``(40, 9)`` or ``(42, 7)``. With ``NTX = 2`` the same target has one image,
at bin 18, and with ``NTX = 4`` three, at bins 2, 18 and 34.

From release 1.2, ``ID`` reads 0x47534502 (0x47534501 in release 1.1).

The ports, streams, register map, reset values, cycle counts and every timing
budget stay as in release 1.1. The ghost check still runs inside the drain and
never adds to the tile time. For every ``NTX`` other than 3, each flag is
exactly as in release 1.1.

Ghost checker
~~~~~~~~~~~~~

The RTL change lies in the ghost checker and in the ``ID`` constant of the ring
node. At the start of each check, the checker registers the image modes beside
the sidelobe images. Release 1.1 has one mode bit for ``NTX`` 2 or 4 (the image
at 32) and one for ``NTX = 4`` (the images at 16 and 48), and release 1.2 adds a
third for ``NTX = 3``.

In release 1.1, stage B compares the detection's Doppler bin ``dd`` with each
target's image bins (``d ^ 32``, ``d + 16`` and ``d + 48``). From release 1.2,
stage B takes the detection's Doppler offset from each target once,
``o = (dd - d) % 64``, and compares it with the image offsets of the modes that
are set (32 for ``NTX`` 2 or 4, 16 and 48 for 4, 21 and 43 for 3). The
detection is within one bin of the image with offset ``c`` when
``(o - c) % 64`` is 0, 1 or 63. The TDM flag is then formed as before, from
these compares and the row compare of the same target.

Because ``(dd - (d + c)) % 64`` equals ``(o - c) % 64``, both forms give the
same flags for ``NTX`` 2 and 4. We chose the offset form because it is small.
The subtraction is made once for each target and shared by all five image
offsets, and each offset is a constant, so each compare reduces to a decode of
three values of ``o``. The RTL adds one register bit, the new mode bit. Two
more image bins for each target in the old form would need two more
subtractions for each target, and registering those bins at the start would
add 192 flops. Every cell of the change must be placed into the finished
layout around the locked cells of release 1.1, so we keep the change as small
as this.

Build
~~~~~

In release 1.2 the frozen design kept its RTL, testbench, cases, model,
constraints, flow scripts and sign-off configuration, so the build still made
release 1.1 bit for bit. The RTL change and the test change were patches under
``eco/eco1/``, and the build applied them to a copy of the sources. From
release 2.0 both patches are applied in the source, and the ECO's folder,
stage and configuration are kept only at release 1.2's commit ``dd245c3``. The
description below is that of release 1.2.

The ECO stage synthesizes the patched RTL with the synthesis script and
settings of the release flow. It compares the new netlist with the base's
register by register, since register names match between the two and gate and
net names do not. The fan-in cones of the registers and outputs whose logic
changed are copied into the base database, and base cells that no longer drive
anything are removed. The new cells are placed with every unchanged base cell
locked. The stage then routes incrementally, repairs the touched paths, fills
and writes the GDS.

Every unchanged base cell stays ``LOCKED`` and ``dont_touch`` through each
legalization of the stage, the repair round's included. A base cell that must
be resized is named, with its reason, in the frozen exceptions of the
sign-off.

A new flop takes the nearest copy of the clock gate that the new synthesis
gives its enable, and a place in the nearest scan chain of its clock domain. A
flop hung on a neighbour's clock leaf or on the ungated clock would load on
every edge, and the equivalence check, which proves each gate as the enable of
its flops, would fail. The new mode bit loads with the other image registers at
the start of the check. A new clock gate is listed among the frozen
exceptions.

The ECO is signed off by its own configuration (``gse_eco1``), whose locked
limits equal those of ``gse``. Its frozen table keeps the ports, pins, pin
order, outline, placement and clock tree of the rebuilt base. The DRC deck
checks a sample of windows in each draw, so draws are run until every window
that the patch touches has been checked, and the draws and their windows are
recorded.

Regression
~~~~~~~~~~

The cases of release 1.1 are not generated again from their seeds. Drawing
spots for the new images would shift every later draw of the kernel case's
generator, and its inputs and outputs would change far beyond the words that
the ECO may change. A replay instead runs the inputs of each committed 1.1 case
through the patched model and compares the expected outputs word by word. Only
the ``ID`` words may differ and, in the kernel case, the TDM flags of its tiles
with ``NTX = 3`` and the flagged counts that follow from them. The lock of the
testbench and the cases is kept.

Run r26 made the stage. The two syntheses differ in 18 registers (``b_tdm``
of the checker and bits 1 and 0 of the ring's read data) and in the new mode
bit. The patch added 977 cells, 648 of them from the new cones and 329 by
repair, removed 293 base cells that drove nothing afterwards, and moved or
resized none. The new mode bit hangs on a leaf of ``clockgate$_97``, whose
enable is that of the other image registers, and joins a chain of 743 flops.
The whole sign-off of ``gse_eco1`` passed (run r28), with the setup slack at
SS and the hold slack at FF of release 1.1 (+123.2 and +8.6 ps).

Release 2.0 at 937.5 MHz
------------------------

A chip variant runs its LPDDR5X interface at 7,500 MT/s, so the command clock,
and with it ``core_clk``, runs at 937.5 MHz (1066.667 ps). Release 2.0 is a new
database closed at that period on the Grade 1 setup. It serves the 800 MHz
grade too, because the port budgets are absolute times and hold does not depend
on the period. Units, ports, registers, the ring and shift clocks at 100 MHz,
the limits and the two fixed points of the cycle budget stay as above, and ECO
1 is part of the source.

Budgets at the new period
~~~~~~~~~~~~~~~~~~~~~~~~~

At SS a cycle now leaves ``1,066.7 - 40 = 1,026.7 ps``, which the late derate of
1.12 turns into about 917 ps of library delay, 163 ps less than at 800 MHz. The
bank's clock-to-output of 255 ps at SS is now a quarter of the cycle, so the
read registers beside the banks matter more than before. Inside the block a
port path keeps what the period leaves after the budget and the uncertainty.

======================= ======== ============ ====================
Interface               Budget   At 1,250 ps  At 1,066.667 ps
======================= ======== ============ ====================
tile streams, in or out 500 ps   710 ps       526.7 ps
detection and results   625 ps   585 ps       401.7 ps
register ring           4 ns     5,960 ps     5,960 ps
core scan ports         40%      710 ps       600.0 ps
======================= ======== ============ ====================

A detection input therefore has about 402 ps from the port to its first
register, including the wire from the south edge, and an output as much from
its last register. The south ports sit under channel B and the east region,
beside the units that take them, and placement keeps the port registers close
to their pins.

Every bound that was written as a number of core periods is worked out again.

==================================== =============================== ===================================
Bound                                Rule                            At 1,066.667 ps
==================================== =============================== ===================================
reset ports, ``set_max_delay``       one core period, within the     1,066.7 ps
                                     specification's 1.25 ns
ring and core crossings              one core period                 1,066.7 ps
``scan_en`` to core flops, in the    eight core periods, inside one  8,533.3 ps against 10,000 ps
layout flow                          shift period
``scan_en`` to ring flops, in the    its own delay on the ring       10,000 ps period, 4 ns delay
layout flow                          clock
==================================== =============================== ===================================

The multicycle of ``scan_en`` rests on the test controller's rule in the
integration notes, which gives ``scan_en`` a whole shift period of 10 ns to
settle before the next shift edge. Eight core periods (8,533 ps) lie inside
it, so the multicycle is never longer than what the rule allows. The two
clocks have no common period at 1066.667 ps (a ring period is 9.375 core
periods), so a ``scan_en`` delay counted from the core clock would meet the
ring flops at an arbitrary pair of edges. The first placement at the new
period timed those 378 paths against 0.025 ps (run r31). The layout flow
therefore times the ring side of ``scan_en`` from a delay of its own on the
ring clock, at 40% of the ring period, and cuts the core-timed delay from the
ring flops. Sign-off holds ``scan_en`` by case analysis in both modes, so none
of this reaches it.

Synthesis drops the two crossing bounds, since they start at every register of
a clock and would cover every enable behind those registers, and times the
crossings from clock to clock instead. That needs a whole number of core
periods to a ring period, so the synthesis session alone runs the ring clock
at nine core periods (9,600 ps, shorter than the real 10 ns). Its nearest edges
then lie one core period apart, the bound that was dropped, and the ring
domain's own paths are timed against less than their real period.

Closure
~~~~~~~

Closure is judged at placement, where the slack at SS with scan flops, clock
gates, OCV, aging and uncertainty must be zero or better before the clock
tree, and at sign-off, where the goal is at least +25 ps, the margin that
releases 1.1 and 1.2 kept for later fixes. A pipeline stage is added only
where a report shows a path that the flow cannot close.

The outline follows the same rule as before, from the synthesized area at 52%.
Synthesis at the new period gives 54,338 cells and 9,165.3 um2 of floorplan
cell area with scan, against 9,356.4 um2 in release 1.1, so the die comes to
229.392 by 191.160 um (43,850.6 um2) within the locked goal of 45,610 um2.

ECO 2, from release 2.1
-----------------------

Release 2.1 gives the detection sources a longer deadline, marks the packets
that use the added time, and has a new version in ``ID``. Because release 2.0
is signed off, the change is made on its routed database by changing metal
only. Everything not named in this section is as in release 2.0.

Function
~~~~~~~~

The deadline is counted in cycles of ``core_clk``, but the CFAR stage that
sends the detection packets works in time. Release 2.0 raised ``core_clk``
from 800 to 937.5 MHz, so the deadline of 1,024 cycles, which was 1.28 us,
shrank to 1.09 us. From release 2.1 the deadline is 1,280 cycles.

================================ ================ ======================
Item                             Release 2.0      Release 2.1
================================ ================ ======================
deadline after the drain starts  1,024 cycles     1,280 cycles
the same at 937.5 MHz            1.09 us          1.37 us
the same at 800 MHz              1.28 us          1.6 us
results header error bit 5       zero             detection packet late
``ID``                           0x47534502       0x47534503
================================ ================ ======================

Error bit 5 of the results header (bit 37 of the header) is set for a tile
whose detection packet was stored up to a ``tlast`` on a detection beat, with
that ``tlast`` accepted after the first 1,024 cycles of the deadline. The
system can thus see how often the sources use the added window. A packet that
meets 1,024 cycles, including one that ends before the drain starts, leaves
the bit clear, and so do a packet of the header alone, a tile whose detections
are missing (error bit 2), a packet ended by a header (error bit 4) and every
packet of a malformed tile (error bit 0 or 1). The
interface states the boundaries from the first ``tile_out`` beat, under
"Deadline", so that a testbench can check them cycle by cycle at the ports.

The ports, streams, register map, reset values, the ``ERRORS`` register with
every counter, and every timing budget stay as in release 2.0. The tile time
does not change, but the results of a late packet can end after the drain and
hold back the next tile's load, as "Cycle budget" gives under "Late detection
packets, from release 2.1".

Checker
~~~~~~~

The RTL change lies in the detection checker, in the error bits of the
results header and in the ``ID`` constant of the ring node. The checker's
deadline constant becomes 1,280. A flag register beside the checker's error
flags, on the same gated clock, is cleared with them at reset and at the
start of each tile. It is set when a detection beat with ``tlast`` is handled
while the packet is being stored and the deadline runs (``armed``), with the
deadline count at 1,024 or more, unless the tile is malformed. The count is
cleared only at the next drain start, so the flag is qualified by ``armed``.
Without it, the count that one tile left behind would mark the next tile's
packet whenever that ended during the load. The checker's detection errors grow to four bits, and the stream
unit puts the flag into bit 5 of the header's error bits. No counter takes it.

Metal-only change
~~~~~~~~~~~~~~~~~

The cells of release 2.0 stay where they are, filler and taps included. No
cell is added, moved, removed or resized, and every new gate and the new flop
are spare cells of the release 2.0 layout. Only M1 to M4 and the vias V1 to V3
change, and V4 and M5 to M9 stay as released, so the fab makes seven new
masks. The hand-off names them from a layer-by-layer comparison of the two GDS
files.

The flag's flop is a spare ``SDFHx1`` near the checker. It is clocked from a
leaf of the checker's gated clock, whose enable is high in every cycle in
which the flag can change (reset, tile start and every handled beat). The
block is full scan, so the flop joins a core chain in metal, between two
consecutive chain flops on the same clock leaf, and takes ``scan_en`` from the
nearest branch of that net. The chains were stitched along the clock tree,
so such pairs exist, and that chain grows by one flop. Every new net is timed
again at SS and FF in both modes, the shift hold of the two new chain links at
FF included, and a spare buffer is the only hold or slew repair that the
change may take.

The ECO keeps a list of the spare cells that it uses. The floorplan check, the
scan check and shift, the hold-cell count and the hand-off's spare table read
that list and treat those cells as design cells and the rest as spares.

In release 2.1 the sources of release 2.0 stayed as they were, so the build
still made release 2.0 bit for bit. The RTL change and the test change were
patches that the build applied to a copy of the sources, and the ECO was signed
off by its own configuration (``gse_eco2``), whose locked limits equal those of
``gse``. From release 3.1 the RTL change is part of ``rtl/``, and the test
change is still applied to the bench sources. The ECO's notes beside its
patches in ``eco/eco2/`` give the gate-level patch, the routing of the new nets
and the runs, and its scripts run at commit ``cd947cb``.

Regression
~~~~~~~~~~

The cases of release 2.0 are replayed through the patched model, and every
output word that changes is explained. The model is not cycle-exact near a
deadline, so the four boundaries (``tlast`` accepted in the last cycle that
meets 1,024, in the next one, in the last cycle that meets 1,280 and in the
next one) are directed testbench checks, whose expected results follow from
the interface's rule. A generated case whose late packet ends within the
model's margin of either boundary is moved clear of both. The 800 MHz grade
keeps its timing run on the ECO's layout.

The derivative gse_b4, from release 3.0
---------------------------------------

The next chip's memory set has no 256 by 128 instance. Its cube-sized SRAM is
fakeram7_256x256, 256 words of 256 bits (33.25 by 84 um, with its 523 signal
pins on one long edge on M4, its supplies as M4 strips across it, obstructions
on M1 to M4 only and no write mask). The derivative ``gse_b4`` takes four of
them as the cube and keeps the kernel memory, the target list and the detection
store, so it has seven macros. Its function at the ports is that of release
2.1, word for word and tie for tie, ``ID`` included (0x47534503), and so is
every timing rule that the interface states from port events. Only the tile
time grows. Everything not named in this section is as in release 2.1.

Bank mapping
~~~~~~~~~~~~

Wide bank ``k`` holds the words of the 2.0 banks ``2k`` (bits 127:0) and
``2k + 1`` (bits 255:128) at the same address. A sample at ``(r, d)`` therefore
lives in wide bank ``(r % 8) / 2``, at address ``16 * (r / 8) + d / 4``, in lane
``4 * (r % 2) + d % 4`` of the 256-bit word. An even range row fills the low
half of a word and the odd row above it the high half, so a word holds a pair
of rows ``(2q, 2q + 1)``, and pair ``q`` lies in wide bank ``q % 4``.

A search read at one address is the same 1,024 bits in the same order as in
release 2.0. The search, the magnitudes, the comparator tree, the neighbour
capture and the tie rule are therefore unchanged, and so are their pipeline
and timing. The bank registers become 256 bits wide.

For example, the sample at range 21 and Doppler 38 lies in wide bank 2 at
address 41, lane 6 (the 2.0 bank 5, lane 2, in the high half).

Loader and row buffer
~~~~~~~~~~~~~~~~~~~~~

The loader keeps its full rate of one beat a cycle and writes every beat to the
cube in the cycle after it is accepted, as before. Since every write covers a
whole word, a beat cannot simply be merged into its word. A beat of an even row
is written with the high half don't-care, because that row's odd partner of this
tile has not yet arrived and the previous tile is dead once drained. The beat is
also shifted into a row buffer of 16 beats (2,048 flops). The buffer shifts on
every cube write of the loader, so when beat ``j`` of an odd row arrives, the
buffer's last stage holds beat ``j`` of the even row below it, written 16 beats
earlier. The odd beat is written with that beat as its low half, and both rows
are then complete in the word. The buffer is read only at its end, so it needs
no read multiplexer, and it sits in the cube's stream write path, so the loader,
the stream unit and the drain keep their 2.1 design.

Each beat is in the cube when it arrives, so a short tile that ends in an even
row loses nothing. Its padding still comes from the beat count in the drain,
and the don't-care half of its last row is never read. A read-modify-write
loader would have stalled every odd-row beat for a read. At about 1,024 core
cycles a tile, that would push the testbench's reset sweep, which starts each
point 800 ring cycles after the last, past its start.

Drain
~~~~~

The drain reads one wide word a beat and sends the half that its beat names. A
stream read of the 2.0 bank ``b`` reads wide bank ``b / 2`` and returns the half
``b % 2`` through the read multiplexer after the read register, so a read still
returns three cycles after its request. The first ``tile_out`` beat is offered
seven cycles after the drain start, as in release 2.1 (``S = F - 7``).

Window walk
~~~~~~~~~~~

The window is walked column by column as before, but its unit is now a pair of
rows. A pair is read once, its eight samples pass through the two lanes in four
cycles (lanes 0 and 1, then 2 and 3 of the even row, then of the odd row), and
the pair is written back once. Samples outside the window are written back
unchanged: the Doppler bins outside it, and the other row of a pair at the
window's first or last row. A column has 8 pairs when ``r0`` is even and 9 when
it is odd, because the window's 16 rows then start in the middle of a pair.

Each column starts at its first pair with a row in range, and the slots of
out-of-range pairs come at the end of the column as bubbles, as in release 2.0.
The first pair is ``q0 = floor((r0 - 8) / 2)``. With ``k`` leading pairs that
hold no row in range (4 for ``r0`` of 0 or 1, 3 for 2 or 3, 2 for 4 or 5, 1 for
6 or 7, else 0) and ``n`` pairs a column, slot ``s`` holds pair
``q0 + (k + s) % n``. Pairs past row 127 fall at the end by themselves.

A slot takes four cycles, and the write of its pair comes ``P = 8`` cycles after
the read, in the cycle in which slot ``s + 2`` is read. Inside a column the two
banks differ by 2 modulo 4. Across the end of a column of 9 pairs they differ by
3, and of 8 pairs by 2, so a read and a write never meet in one bank. The
enumeration below walked every window (128 ranges by 64 Doppler bins) for ``P``
from 1 to 32 (``b4/walk_schedule.py``). Writes fall in a cycle without reads
unless ``P`` is a multiple of 4, and only four values collide.

===== =================================== ==========================================
``P`` Windows with a read and a write in  Why
      one bank and cycle
===== =================================== ==========================================
4     3,584 of 8,192 (first at range 9)   a 9-pair column wraps to its first bank
16    8,128 of 8,192                      the same bank four slots later
20    4,096 of 8,192 (every odd ``r0``)   a 9-pair column, five slots later
32    7,680 of 8,192                      the same bank eight slots later
===== =================================== ==========================================

Dropping the bubbles instead of moving them is not safe. With only the
in-range pairs walked, ``P = 8`` collides in 256 windows, the first at range 3.
The RTL assertion that no bank is read and written in one cycle stays.

*Peak at range 0* (``d0 = 10``). The window covers rows -8 to 7, pairs -4 to 3,
so ``k = 4`` and ``n = 8``. Slots 0 to 3 hold pairs 0 to 3 in wide banks 0 to 3
at address ``c`` of word column ``c``, and slots 4 to 7 are bubbles.

*Peak at range 127* (``d0 = 37``). The window covers rows 119 to 134, pairs 59
to 67, so ``n = 9`` and ``k = 0``. Slot 0 holds pair 59 (rows 118 and 119, of
which only 119 is in the window) in wide bank 3 at address ``16 * 14 + c``,
slots 1 to 4 hold pairs 60 to 63 in wide banks 0 to 3 at ``16 * 15 + c``, and
slots 5 to 8 are bubbles.

Turnaround
~~~~~~~~~~

The requirements fix the turnaround at 20 cycles, and it stays there with its
assertion. The first window read is captured at edge 11 as in release 2.1, and
the pair's four lane cycles put the first write at edge 19, two edges later
than the word of release 2.1 (``P`` of 8 against 6). The whole path may
therefore take one register slice at most. The single channel of the
derivative holds the root and the lanes beside the banks, so there are no
crossings between channels and a centre to slice.

Cycle budget
~~~~~~~~~~~~

A worst-case tile makes 64 iterations whose windows start in an odd row and are
not word-aligned, five columns of nine pairs.

============================================= ============ ============
Step                                          Release 2.1  ``gse_b4``
============================================= ============ ============
load, one beat a cycle                        2,048        2,048
search, 256 addresses                         256          256
turnaround bound                              20           20
window walk                                   160          180
write-back of the last word or pair (``P``)   9            8
one iteration                                 445          464
64 iterations                                 28,480       29,696
drain, one beat a cycle                       2,048        2,048
worst-case tile                               32,576       33,792
limit (1,024 tiles in 50 ms at 800 MHz)       39,062       39,062
margin                                        6,486 (17%)  5,270 (13%)
============================================= ============ ============

Release 2.1's column is its plan budget, whose ``P`` was 9. The walk of
``gse_b4`` takes five columns of nine four-cycle slots. With the slot growth of
a late detection packet (69 cycles, see "Late detection packets, from release
2.1") the worst-case slot is 33,861 cycles.

The engine measures 399 cycles an iteration for a word-aligned window with an
even first row, 415 with an odd one, and 431 and 451 for windows that are not
word-aligned, against 399 and 431 in release 2.1. The first write is captured
at edge 19 and ``P`` is 8 at ranges 0, 1, 3 and 127 (``make b4-benches``). The
workload run of the released testbench gives a workload tile of 31,531 cycles,
against 30,959 in release 2.1 and the limit of 39,062.

Outline and floorplan
~~~~~~~~~~~~~~~~~~~~~

The outline follows the rule of release 1.0 from the derivative's own first
synthesis. It counted 60,099 cells and 14,354 registers, against 54,338 and
12,283 for release 2.0, and the floorplan's scan-inserted cell area is
10,206.0 um2. The seven macros take 12,596.5 um2 (four wide banks of 2,793.0,
two of 361.2 and one of 702.2).

==================================== ==========================================
Item                                 ``gse_b4``
==================================== ==========================================
core area at 52%                     ``(10,206.0 + 12,596.5) / 0.52 = 43,851``
                                     um2
core                                 229.932 by 190.890 um (707 rows), above
                                     the 175 um that two bank rows need
die, with 2.16 um a side             234.252 by 195.210 um, 45,728.3 um2
ratio of width to height             1.2000 (die)
starting utilization                 52.0% of the core
==================================== ==========================================

The die area is a goal of the configuration ``gse_b4`` (at most 45,729 um2).

The four wide banks stand in two columns of two and face one channel, the west
column with its pins east and the east column with its pins west. Each bottom
bank is R0 or MY and each top bank MX or R180, so every clock pin lies at the
gap between the rows. The channel holds the bank registers, the magnitudes,
the comparator tree and its root, the running best, the sequencer and the
lanes, with the kernel memory at its south end on the channel's middle line.
The tile stream slices and the loader stand west of the west column. The
checker, the detection store and the target list stand near the south edge of
the east region, and the ring node near its north edge, west of the keep-out.

================ ============ ======================================================
Region           Width, um    Contents
================ ============ ======================================================
west             12.4         tile stream slices, loader, hold buffers of the inputs
bank column 0    33.25        wide banks 0 (bottom, MY) and 2 (top, R180), pins east
channel          103.0        bank registers, search, sequencer, lanes, kernel memory
bank column 1    33.25        wide banks 1 (bottom, R0) and 3 (top, MX), pins west
east             47.95        checker, detection store, target list, ring node
================ ============ ======================================================

The channel faces 2,092 signal pins of the banks on 336 um of pin edge, twice
the pin density of a release 2.0 channel, so its width was taken from trial
global routes of the placed design at a fixed outline. At 80 um, 286 gcell
edges were over capacity and logic spilled over the east column. At 90 um none
were, with the tightest gcell at 102% of its capacity. At 112 um the east
region kept only 38.9 um, barely room for the detection store and the target
list. We take 103 um, which keeps about 13 um for the clock tree, the hold
buffers and repair. A wide bank has 266 inputs on its pin edge against 138 on a
release 2.0 bank, so its strip for hold buffers is 6 um wide.

The clock enters from the north above the channel. An M7 trunk runs down the
channel to the gap between the bank rows, and M6 branches run west and east
along the gap to the taps of the west strip, the two halves of the channel and
the east region.

Tile-matching repair, from release 3.1
--------------------------------------

Release 3.1 changes how the detection checker treats a packet that comes after
its tile's deadline, in ``gse`` and in ``gse_b4``, and release 3.2 bounds how
long it remembers the tile. The interface gives the rule under "Tile
matching". In short, the checker remembers the last tile that missed its
deadline with none of its packet taken, until a header names it or another
header is compared with a tile in flight. A header that names the tile while
it is remembered is dropped as stale wherever it comes. Every other header is
matched by the signed difference as before. Everything not named in this
section is as in release 2.1 (``gse``) and release 3.0 (``gse_b4``), and
``ID`` keeps 0x47534503.

Tile numbers may repeat or step back, so a header that arrives while no tile
can take it is either an early packet of a coming tile or a late packet of a
past one, and only its number tells them apart. For example, tile 20 misses
its deadline, the source steps back to tiles 15 to 19, and the late packet of
tile 20 comes while tile 15 is loading. Matched by difference, it is later than
15, so it would be held and tile 15 reported missing, then tile 16, and so on
until 20 came round again. With the record, it is dropped at once and tiles 15
to 19 take their own packets.

Once the source has sent a packet of another tile, a packet of the missed
tile can only come out of tile order, and then it is either a step back, which
the difference handles as before, or a number that the count has brought round
again. A plain count brings every number round after 65,536 tiles (3.2 s at
1,024 tiles in 50 ms), so a record kept past that point would cost a tile its
own packet in normal operation whenever the source had skipped one. The
record is therefore cleared by the first compare of another header.

We keep one record and not a list, since a packet normally comes in tile
order and a source that misses two deadlines in a row and then steps back is
far outside normal operation. The cost is that case and one other, which the
interface states. When tile ``M`` misses its deadline and the next tile is
``M`` again, the first header ``M`` is taken as the late one, so if the first
tile's packet never comes the repeat loses its own.

Checker
~~~~~~~

A 16-bit register and a valid flag beside the held header, on the checker's
gated clock, hold the record. The deadline loads it with the current tile's
number when it fires with no packet being stored, and a core reset clears the
flag. A header, just handled or held, that equals the record is counted as a
stale packet, returns the checker to the idle mode so that the rest of its
packet is dropped, and clears the flag. Every compare with the tile in flight
clears the flag as well, so the flag is always clear while a packet is being
stored. This test comes ahead of the compare
with the tile in flight, which it blocks for that header. It is not made in a
cycle that begins a tile, fires the deadline or ends an open packet by the
header, so a header handled as the deadline fires is held and judged in the
next cycle against the record that the deadline has just written.

The clock gate's enable also opens while a header is held and the record is
valid, so that a held header that names the missed tile is dropped while no
tile is in flight. The term is taken from the two flops rather than from the
compare, which keeps the 16-bit compare off the enable's path. The change adds
17 flops and the compare to the checker.

Test and build
~~~~~~~~~~~~~~

The released testbench and cases stay as they are, so the test is a patch that
the build applies to a copy of the bench sources after ECO 2's test patch. The
model keeps the same record. Two generated cases follow the rule from the
ports. In ``missed``, tile 2 misses its deadline, its late header comes 1,300
cycles after the drain start, and tiles 0xFFFD to 0x0001 then bring their own
packets across the wrap of the tile number, followed by a repeated number
whose late packet comes just ahead of the repeat's own. ``missed_edges`` puts
headers at 1,279, 1,280 and 1,281 cycles after the drain start and in another
tile's deadline cycle, with recorded numbers that set and clear every bit. A
late header's one detection follows it by 16 cycles, so a checker that held
``det_in`` would miss the expected timing. ``missed_compared`` follows each miss
with one kind of compare before its number comes again: headers stored with
their tiles (the number coming round after 0x9E38, 0xDE37, 0x1E37 and 0x5E37),
a later header held past a tile, a stale header, and a header taken while its
tile loads. The directed test ``missed_reset`` checks that a core reset clears
the record. On the release 2.1 checker these runs fail, ``missed_edges`` and
``missed_compared`` fail on the release 3.1 checker as well, and no earlier
case changes its expected output.

ECO 2's change is part of ``rtl/`` from this release, and both designs are
laid out anew by the release scripts, with the clock slew stage after routing
(see "Clock tree and power").
