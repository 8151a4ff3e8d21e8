Flesherton-GSE design review
============================

The plan of the block, which the specification now holds, was reviewed against
the customer's requirements alone. The reviewers had no part in the plan. They
went through it in passes (ordinary operation, then limits, errors, resets and
mode changes, then a recomputation of the budgets), worked concrete cases step
by step, and kept only the faults they could show with a failing case. The plan
was then fixed. A second review, by reading only, went over resets, stream
framing, tile matching and kernel writes, and found six more cases (a to f).
Each of them held for the plan, and each is fixed in the interface document.

The table gives each finding with its failing case, its severity, the fix now
in the specification or the interface document, and the run or check that
covers it. Bench runs are named by their case or test.

.. list-table::
   :header-rows: 1
   :widths: 4 34 10 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With the out-of-range rows at the start of each column, a peak at range
       0 walks eight bubbles before its first read, and the first write lands
       at edge 24. Every peak at range 3 or less breaks the 20-cycle bound.
       Found in two passes.
     - serious
     - Each column starts at its first in-range row, and the bubbles go to the
       end of the column. The bank sequence stays consecutive modulo 8.
       Dropping the bubbles is not allowed, because nine valid rows with
       ``P = 9`` collide on every cycle.
     - RTL assertion on the turnaround, bench run edges (peaks at range 0, 1,
       3, 126 and 127)
   * - 2
     - At 6 lanes the engine takes a word and a half a cycle from two banks.
       With ``P = 10`` cycle 10 reads banks 7 and 0 while word 0 is written
       to bank 0, and ``P`` of 5 and 11 collide as well. One kernel port
       cannot deliver the range taps, and odd cycles finish two words.
     - serious if 6 lanes is chosen
     - The specification states the conditions for each ``LANES`` value. At
       6 lanes ``P % 16`` avoids 0, 5, 6, 10 and 11, the range taps are held
       in registers, and there are two write paths. The 6-lane walk is built
       only if the first synthesis calls for it.
     - RTL assertion on bank access (no bank read and written in one cycle),
       first synthesis
   * - 3
     - The turnaround crosses between the channels and the centre three
       times (candidates in, window address out, subtracted word out). The
       four spare cycles of the plan buy one slice on each crossing, not
       two. Two slices on each put the first write at edge 22.
     - moderate
     - At most one slice on each crossing, which gives edge 19 at 4 lanes and
       edge 20 at 2 lanes. Deeper paths come out of the search tail, or the
       window-address logic is copied into each channel.
     - RTL assertion on the turnaround, placed timing at SS on the three
       crossings
   * - 4
     - Detections were matched to tiles by counting packets. A core reset in
       mid-packet, or a missing ``tlast`` on either stream, moves every later
       tile onto the detections of the tile before. The flags then look
       plausible but are wrong, and nothing is counted.
     - serious
     - Tile numbers on ``tile_in_tuser`` and ``tile_out_tuser``, and a header
       with the tile number at the start of each ``det_in`` packet.
       Detections of an earlier tile are dropped and counted, and those of a
       later tile wait. Each ``tile_in`` packet takes one tile slot, and a
       malformed one passes through uncleaned and marked.
     - bench run matching, bench run malformed, bench run core_reset (core reset
       in mid-packet on each stream)
   * - 5
     - With a toggle handshake, a ring reset just before the core captures
       clears the bundle under it, which gives a torn or a default transfer.
       A core reset after an odd number of transfers repeats the last one.
     - serious
     - Four-phase handshake. Each reset is synchronized into the other domain
       and returns that half to idle. The bundle is frozen while a request is
       outstanding and has no reset.
     - bench runs core_reset, ring_reset, both_reset and reset_sweep (each reset alone and both together, at the minimum
       length, in each cycle of a transfer)
   * - 6
     - The ring cannot stall. Two kernel writes a few ring cycles apart during
       a tile overwrite or tear the word held for the core, and the host
       cannot see it.
     - serious
     - Ring registers are kept apart from the crossing bundle. One kernel
       write is in flight at a time, with a pending bit and a counter of
       dropped writes. The specification states from which tile a write
       takes effect.
     - bench run kernel (back-to-back writes during a tile, pending bit and
       dropped count against the model)
   * - 7
     - Units whose clock gates stay closed during reset never see their
       synchronous reset. ``tile_out_tvalid`` or ``res_out_tvalid`` can then
       come up unknown, and ring registers can keep old values after a ring
       reset.
     - serious
     - Every gate's enable includes its domain's reset. The minimum reset
       length counts the gate latency, and the handshake flops of the ports
       are on ungated clocks.
     - four-state simulation (no control output unknown after reset), bench
       run reset at the minimum length
   * - 8
     - An asynchronously asserted reset that feeds synchronous-reset flops
       leaves one edge of activity. A ``tile_in`` beat can be accepted in
       reset, and a kernel write can land at a half-cleared address.
     - serious
     - First fixed with a second, asynchronously asserted reset copy for the
       port handshakes and SRAM enables. Case (c) showed that copy to be
       unsafe as well. Every flop, SRAM enable and port handshake now takes
       the clocked copy, so the reset begins on a clock edge.
     - bench runs reset_sweep and random_start (resets at random phases in mid-transfer), crossings
       check of the sign-off run
   * - 9
     - At 10,000 to 12,000 scan flops of 0.36 um2 the cell estimate of
       6,500 um2 leaves 0.06 um2 for each other cell. A realistic 7,500 um2
       puts the outline of 210 by 175 um at 55%.
     - moderate
     - Estimate of 7,500 um2 and a core of about 216 by 180 um. Column widths
       are derived from the outline, and the core is at least 175 um tall for
       two bank rows.
     - first synthesis (cells and area by unit), floorplan check script
       (utilization, outline ratio), the sign-off's goal on the frozen die
       area in run r13 (45,602 um2, at most 45,610)
   * - 10
     - Every fakeram input needs 50 ps of hold (55 ps derated) against a
       clock-to-output of 27 to 37 ps at FF. The 1,324 macro input pins fail
       hold by 26 to 36 ps. The stock platform bars the delay cells, scan
       flops and clock gates that the plan needs.
     - moderate
     - Budget of 50,000 to 55,000 placed instances with 1,300 to 4,000 hold
       cells, room beside the macro pins in the channels, and those cells
       freed from the dont-use list.
     - routed hold at FF in sign-off run r12 (+8.6 ps), and 3,987 hold buffers
       at the SRAM inputs of that layout (``make hold-cells``)
   * - 11
     - Ties broken by the lowest ``r * 64 + d`` need an index compare,
       because the search reads (r = 1, d = 0) before (r = 0, d = 4).
     - minor
     - Ties go to the sample read first (lower address, then bank, then
       lane).
     - bench run ties
   * - a
     - A core reset in mid-packet left ``det_in`` and ``res_out`` without
       framing. ``det_in`` could then take a detection for a header and block
       for good.
     - serious
     - Header marker on ``det_in_tuser`` and ``res_out_tuser``. After a core
       reset ``det_in`` drops beats until a marked header.
     - bench run core_reset (core reset in mid-packet), bench run matching
       (detection beat before any header)
   * - b
     - The first tile after a core reset was cleaned with the reset values of
       the configuration.
     - serious
     - ``tile_in_tready`` stays low until a configuration copy has arrived.
     - bench run reset_sweep (a probe tile right after each core reset, with a
       programmed threshold of 0x7f00 or 0x8000 that stops its loop, where the
       reset value 0 would extract targets)
   * - c
     - The asynchronously asserted reset copy drove SRAM enables and port
       handshakes at an arbitrary phase. That broke hold at the kernel memory
       and could leave a beat half transferred.
     - serious
     - Everything is driven from the clocked reset copy.
     - bench runs reset_sweep and random_start (random phases), four-state simulation, crossings
       check of the sign-off run
   * - d
     - Nothing said when a tile stops waiting for its detection packet, so a
       lost packet could hang the engine.
     - serious
     - Deadline of 1,024 cycles after the CLEAN loop ends. The packet is then
       reported missing and dropped.
     - bench run matching (packet held past the deadline)
   * - e
     - Earlier and later tile numbers were undefined at the wrap from 65,535
       to 0.
     - moderate
     - Free-running 16-bit tile number, compared by the signed modulo-65,536
       difference.
     - bench run matching (tile numbers across the wrap)
   * - f
     - A kernel write could land inside a window walk and mix old and new
       taps in one subtraction.
     - serious
     - Kernel writes are granted only outside the CLEAN loop.
     - bench run kernel (writes while a loop runs)

The review checked these figures and found them consistent: 39,062 cycles a
tile for the frame, 12,660 um2 of macros, the bank size, pins and obstructions
against the LEF, the bank clock pins at the gap between rows in the stated
orientations, 128 kernel words filling the 128 by 64 macro, 27,456 cycles for a
worst-case tile at 4 lanes and 32,576 at 2, no read and write in one bank at 2
and 4 lanes with ``P = 9``, every neighbour read within 16 cycles and none after
the last search read, and pin counts far below the capacity of each edge.

The review did not check the power grid's strap pitches against the 3% static
drop, which the grid script sets, nor the buffer levels of the clock tree
against the 40 ps transition limit at SS. Later runs measured both on the
routed layout. The sign-off of run r12 found a static drop of 1.67% on VDD and
1.58% on VSS, fed over the block's M9 pins, and the clock report of the same
run a largest clock transition of 30.6 ps at SS and 24.7 ps at FF. The
integration notes give the part of the 3% that the block's drop leaves to the
chip's grid.

Review of the area and power recovery
-------------------------------------

The plan of release 1.1, which recovers the cells and the standard-cell power
that the closure of release 1.0 spent, was reviewed in two parts. A review of
the job's plan, looking for faults at limits, mode changes and budgets, found
five cases (g to k). The changes to the clocking and to scan were then given to
one reviewer with only the requirements and the plan of the change, and that
review found six more (l to q). The plan was fixed before the runs that carry
it out.

.. list-table::
   :header-rows: 1
   :widths: 4 34 10 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - g
     - A goal of the job that stays missed stands open, and the release bars
       fail on any open item. A failing own script would also stop
       ``make signoff`` before the sign-off command runs.
     - serious
     - After three well-founded attempts a goal keeps its figure with no bound,
       and the documents give target and best figure. ``make signoff`` runs
       every own check, then the command, and fails afterwards naming the
       checks that failed.
     - ``make signoff`` of the release run; ``scripts/hold_cells.py`` seen to
       fail on the 8,980 hold buffers of release 1.0 (r21)
   * - h
     - Inferred clock gates hang on the unit gates' gated nets, and the
       clock-tree stage found gates only on the clock ports' nets, so the inner
       gates would drive their registers with no tree, past the 40 ps
       transition and the skew budget.
     - serious
     - The clock-tree stage traces gates through gates, copies and sizes the
       inner ones by region, and builds their trees first. A gate whose
       registers lie within a cluster's span drives them itself, sized up, and
       gets a tree if its registers see more than the tree's slew aim.
     - clock reports at SS and FF and the sign-off's clocks check (r23)
   * - i
     - The locked die goal leaves the outline 8 um2 to grow, and a 1% rise in
       the floorplan's cell area derives a die of about 45,760 um2.
     - moderate
     - No fix that raises the floorplan's cell area by more than 1%; barring
       the full adder (+9.4%) was rejected for it. The outline is derived
       again only downward.
     - floorplan log of r23 (9,356.4 um2 against 10,079.8), goals check
   * - j
     - Re-ordering the chains after the tree leaves CI's chain, equivalence and
       scan shift checks on discarded chains, and a stitch after hold repair
       would strand the hold buffers of the old links.
     - moderate
     - The placement keeps its stitch, the clock-tree stage stitches again
       before hold repair, and ``make signoff`` runs the chain check and the
       scan shift on the final netlist.
     - r20, and the chain check and scan shift of the release run
   * - k
     - The figures move past runs/signoff.csv, and the record check fails them
       in the release run.
     - moderate
     - One whole run with ``--record`` on the final layout, the renewed file
       committed, then the release run from a clean clone of that commit.
     - r24 and the release run r25
   * - l
     - A macro's lead measured against the mean clock of its launching
       registers leaves a register under another leaf, 30 ps earlier, only
       23 ps of lead against the 63 ps it needs.
     - moderate
     - The lead is measured against the earliest launching register.
     - the clock-tree log (every macro's lead), hold buffers at SRAM inputs
       (3,959 in release 1.0, 104 in r22)
   * - m
     - Moving the macro buffer a whole level at a time can overshoot the lead,
       and the setup loss into the macro at SS has no budget.
     - moderate
     - The move stops at the first level that gives the lead, and never above
       the tap's or the gate's own net. Setup into the macros is timed at SS
       with the typical-view derate.
     - sign-off slack at SS, macro input endpoints (r23)
   * - n
     - Sizing the driver of the net that a macro buffer ends on to the largest
       clock buffer would replace a gate at the root of a branch by a buffer,
       and lose the gating.
     - serious
     - Only buffers are sized. The lead is measured again after sizing and
       printed for every macro.
     - clock-tree log; equivalence of the final netlist in the sign-off run
   * - o
     - The new clock nets above the last buffer level (from a higher net to a
       macro buffer, from an outer to an inner gate) get no layer rule if the
       trunk nets are picked by name.
     - moderate
     - The routing stage and the trunk report pick the trunk nets by their
       level in the tree, whatever their names, so these nets keep to M6 and
       M7.
     - trunk report of the release run
   * - p
     - An inferred gate's enable ends at the gate's clock pin, a tree level
       earlier than the register it replaces, so the enable path loses time at
       SS.
     - moderate
     - Clock gating checks are timed by the sign-off at SS and FF. Synthesis
       keeps the multiplexer of an enable that is late.
     - sign-off slack, clock gating checks (r23)
   * - q
     - Twelve thousand flops do not split into 17 chains of equal length with
       one domain each.
     - minor
     - The 16 core chains differ by at most one flop, and the ring chain has
       its own length.
     - chain check of the final design

The review found these consistent: the derates (1.12 late at SS, 0.95 early),
the hold at the macro outputs after the lead (about +70 ps), the gated macros
staying behind their own gate copies, scan_en on the test enable of every gate
level, one domain per chain, and the inversion of each chain, which depends on
its length alone.

Review of ECO 1
---------------

Release 1.2 adds the TDM images of three transmitters and a new ``ID`` as an
ECO on the routed database of release 1.1, as the specification describes
under "ECO 1, from release 1.2". A review of the job's plan found five cases
(r to v), and each fix is now in that section of the specification.

.. list-table::
   :header-rows: 1
   :widths: 4 34 10 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - r
     - The plan generated the 1.1 cases again from their seeds. Once the
       generator draws spots for the new images, every later draw of the
       kernel case's seeded generator shifts, and that case's inputs and
       expected outputs change far beyond the words that the ECO may change.
     - serious
     - The committed 1.1 cases stay. The regression replays their inputs
       through the patched model and compares the expected outputs word by
       word. Only ``ID`` words and the kernel case's new TDM flags and
       flagged counts may differ.
     - replay script in CI, and its fault test
   * - s
     - The plan unlocked the base cells after placing the new ones. The
       legalization of the repair round could then move, flip or resize base
       cells, and the frozen placement check and the cells-moved goal would
       fail.
     - serious
     - Every unchanged base cell stays ``LOCKED`` and ``dont_touch`` through
       each legalization of the ECO stage. A base cell that must be resized
       is named, with its reason, in the frozen exceptions.
     - frozen check of ``gse_eco1``, goal ``cells_moved``
   * - t
     - Synthesis turns register enables into clock gates. A new flop hung on
       a neighbour's clock leaf or on the ungated clock would load on every
       edge, and the equivalence check, which proves each gate as the enable
       of its flops, would fail.
     - moderate
     - A new flop takes the nearest copy of the gate that the new synthesis
       gives its enable. A new gate is a listed exception.
     - equivalence check of ``gse_eco1``, ECO report
   * - u
     - The first plan changed ``rtl/``, ``tb/``, the cases and the sign-off
       configuration in place. That breaks the rule that an ECO keeps the
       frozen design's RTL and scripts and carries its changes as patches on
       a copy, with a configuration of its own, and the build would no longer
       make release 1.1.
     - moderate
     - The changes are patches under ``eco/eco1/``, applied to a copy of the
       sources. The ECO has its own configuration, ``gse_eco1``, whose locked
       limits equal those of ``gse``. The lock of the testbench and the cases
       is kept.
     - lock check, rebuild of release 1.1 bit for bit
   * - v
     - The DRC deck checks a sample of windows in each draw, so three draws
       need not look at the patch at all.
     - minor
     - Draws are run until the windows of the patch are covered, and the
       draws that cover them are recorded.
     - DRC draws of release 1.2, run r29 (five draws, all 19 windows of the patch)

A review of the RTL change and of the ECO method, by a reviewer who saw only the
requirements and the plan of the change, found no fault in the RTL and six in
the method (w to ab). Each was fixed in the ECO stage before its second run,
except where the fix column says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 4 34 10 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - w
     - The sweep of dead base cells took the wires of the nets that lost a
       load only where the endpoint itself had been on them. Net
       ``_017813_`` lost pins A2 and A3 with base cell ``_082676_``, yet
       kept its old wires, and the router kept the old guides of 320 such
       nets. The report counted 1,167 rerouted nets.
     - moderate
     - Every input net of a removed cell that still drives other logic has
       its wires destroyed and is routed again, and the report counts it
       (1,530 nets).
     - run r26b, ECO report
   * - x
     - The new flop joined the chain of the nearest flop whatever its length,
       so chain 11 grew to 745 flops while four chains held 743, against
       the specification's chains of 743 or 744 flops.
     - minor
     - The new flop joins one of the shortest chains of its clock domain,
       behind the nearest flop of those chains.
     - floorplan and scan check on the ECO's layout (chains of 743 and 744),
       scan shift of all 17 chains
   * - y
     - The new flop's clock was chosen among the 14 registers of its own
       synthesized gate, before legalization. It took a leaf 12.3 um away
       while a leaf of the same enable stood 1.5 um from its legal place.
       A new flop behind a gate of new flops alone would have stopped the
       stage.
     - minor
     - The partners are every base register on the same clock with the
       same enable (451 registers), and the leaf nearest the legal place is
       taken. A new flop whose enable no base register has stops the stage
       and is named, since it would need a new gate. ECO 1 has none.
     - ECO report (``clockgate$_97``), ``equiv`` of ``gse_eco1``
   * - z
     - The check of the base covered the DEF, netlist and GDS, but the stage
       reads the database, which could be stale beside a correct DEF.
     - minor
     - The stage writes the DEF of the database it read and stops unless
       that DEF has the base's sum.
     - every run of the ECO stage
   * - aa
     - ``make signoff`` ran only ``gse``, and nothing rebuilt or compared the
       frozen exceptions, which would go stale without notice.
     - moderate
     - ``make signoff`` goes on to the ECO, its own checks and the sign-off
       of ``gse_eco1``. The stage writes the frozen exceptions from its
       report and fails unless the committed table is the same.
     - release run of 1.2
   * - ab
     - The functional compare of the two syntheses could not see a change
       of a flop's asynchronous pins or of a macro's clock gate, and took an
       ungated new flop's partners from either clock. A new flop of a cell
       without a scan twin would have stopped the stage with a script error.
     - minor
     - Reset and set pins and the macros' clock enables are compared, a
       register's clock port is part of its enable, and a new flop of a cell
       without a scan twin stops the comparison and is named. None of these
       arises in ECO 1.
     - run r26b (the same 18 changed registers and one new one)

Review of the 937.5 MHz database
--------------------------------

Release 2.0 closes the block again at 1066.667 ps on a new database, with
ECO 1 in the source, a grid designed for a 2.0% static drop and spare cells
for metal-only fixes. A review of the job's plan, by a reviewer who saw the
requirements, the plan and the figures of the released block, found one
serious and four moderate cases (ac to ag). Each fix was in the plan before
the work began.

.. list-table::
   :header-rows: 1
   :widths: 4 34 10 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - ac
     - Synthesis drops the crossing bounds and times the crossings from
       clock to clock, which gave one core period while a ring period was
       eight of them. At 1066.667 ps a ring period is 9.375 core periods, and
       the eighth ring edge (80,000 ps) meets the 75th core edge
       (80,000.025 ps), so about 210 crossing endpoints would be timed
       against almost nothing and the core clock could be relaxed.
     - serious
     - The synthesis session alone runs the ring clock at nine core periods
       (9,600 ps), so the nearest edges lie one core period apart, and its
       log lists the 30 worst endpoints at the constraints' period.
     - synthesis log of run r31 (worst endpoints all in the search channels,
       no crossing, no relaxed clock)
   * - ad
     - A placement within 5% of the period (-53 ps) would end near -11 ps at
       sign-off, since release 1.1 gained only 42 ps after placement, and the
       plan had dropped the +25 ps margin.
     - moderate
     - Placed slack at SS with every derate and uncertainty must be zero or
       better before the clock tree, the +25 ps goal stays, and a pipeline
       stage is decided after the first placement, within the area that the
       locked die goal leaves.
     - run r31 (placed at +41.1 ps, outline derived again within the die
       goal); goal ``setup_slack_func_SS_ns``
   * - ae
     - The scan stitch and restitch take every scan flop and trace its clock
       to a port, so a spare scan flop with a tied clock stops them. A rule
       that barred spares from the channels would leave the search channels,
       about a quarter of the cells, without spares.
     - moderate
     - Spares carry one name prefix, which the scan scripts and the
       hold-cell count leave out and the scan check counts apart. Spares
       spread over every region, the channels included, outside the hold
       strips and the trunk's path.
     - run r33 (stitch on a layout with spares), floorplan check and its
       faulted copies in CI
   * - af
     - At 937.5 MHz the block draws about 69 mW (1.56 W/mm2), and the east
       strap pair alone would read about 2.0%. A goal of 2.25% would leave the
       chip 0.75%, less than a bump feed takes at that density.
     - moderate
     - The goal is 2.0%, the grid is designed from the new drop map, and an
       analysis outside the sign-off feeds the block at bump points and gives
       the chip's share and the bump pitch it needs.
     - run r32 (drop maps of the new grid, bump-fed analysis)
   * - ag
     - The chained runs of ``gse_eco1`` read their cases from the ECO's copy
       under ``build/``, which nothing makes once the ECO leaves the branch,
       so every bench run would fail at the commit that takes ECO 1 in.
     - moderate
     - ``design.json`` takes the runs without that folder, since the bench
       reads ``tests/cases`` by default.
     - CI at the commit that takes ECO 1 into the source

Review of ECO 2
---------------

Release 2.1 lengthens the detection deadline to 1,280 cycles, marks late packets in error bit 5 and
moves ``ID`` to 0x47534503, by a metal-only change on the routed database of release 2.0, as the
specification describes under "ECO 2, from release 2.1". A review of the job's plan, by a reviewer
who saw the requirements and the plan, found three serious and two moderate cases (ah to al), and
each fix was in the plan before the work began. A second reviewer, who saw only the requirements,
the plan of the change, the RTL patch and the metal-only method, found one serious, four moderate
and four minor cases (am to au). The sign-off of the first layout found one more (av).

.. list-table::
   :header-rows: 1
   :widths: 4 34 10 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - ah
     - The checker clears its deadline count only at reset and at the drain start. After a late tile
       or a missed deadline (the count stops at 1,281) the next tile's packet usually ends during
       its load with the old count in place, so a flag taken from the count alone marks an on-time
       packet late.
     - serious
     - The flag is set only while the deadline runs (``armed``).
     - bench run 3, ``deadline:edges``: tile 5204 after the late tile 5203, and the mutant without
       ``armed``, which fails there
   * - ai
     - The ghost check takes two cycles a detection, which the plan left out. With 256 detections
       ending at 1,280 cycles the results packet of 321 beats ends about 80 cycles after the
       drain's last beat, so the next load waits and the slot grows.
     - serious
     - 1,280 kept, and the specification's cycle budget states the worst slot growth and the
       frame budget with it. The tile time is unchanged.
     - bench run 11, ``slot:workload``: 69 cycles measured (``bench_slot_growth``), the
       specification's arithmetic gives 69
   * - aj
     - A flop put into the nearest chain position while clocked from a checker leaf joins flops on
       other leaves, and run r20 measured such links missing hold at FF, with only spare buffers
       left for repair.
     - serious
     - The flop goes between two consecutive chain flops on its own clock leaf (``error_header``
       and ``settled``), and shift hold of both links is timed at FF.
     - run r40b (both links +24.5 and +21.1 ps at FF in shift mode), scan shift of 17 chains on the
       ECO netlist
   * - ak
     - The floorplan check, the scan check and the spare table treat every spare as unused, so they
       would fail on the ECO's layout or offer used cells as free, and the integration notes said a
       used spare flop stays out of the chains.
     - moderate
     - The ECO keeps a list of the spares it uses, and the checks and the spare table count those
       as design cells. The integration notes are corrected.
     - the own checks of the ECO's layout (``make eco2-checks``), the spare table of 2.1
   * - al
     - The model refuses packets within 128 cycles of a deadline, and the matching case's late
       packet, about 1,100 cycles after the drain start, would fall in the added window.
     - moderate
     - The packet moves beyond 1,280 plus the margin and stays missing, and the four boundaries are
       directed bench checks.
     - ``make eco2-replay`` (one moved word, class moved packet), bench run 3
   * - am
     - The RTL counts the deadline from the drain start, which the ports do not show. Boundaries of
       1,024 and 1,280 counted from the first ``tile_out`` beat would be 7 cycles off.
     - moderate
     - The interface gives ``S = F - 7`` and the four boundaries from ``F``.
     - bench run 3 (every timed beat accepted in its planned cycle), ``L = 7`` measured in three
       runs
   * - an
     - A packet of the header alone, matched late, leaves bit 5 clear, which the plan's wording did
       not settle.
     - moderate
     - The interface states that only a ``tlast`` on a detection beat sets bit 5.
     - interface, "Deadline"; model test ``test_header_only_packet_is_never_late``
   * - ao
     - "A malformed tile" in the plan's list of clear cases could be read as a packet ended by a
       header, while in the block a malformed tile is a short or long tile packet, whose late
       ``tlast`` the first RTL patch marked.
     - minor
     - The RTL qualifies the flag with the tile's error bits 0 and 1, the interface names both
       cases, and the patch takes a NAND2 and a NOR2 more.
     - model test ``test_late_packet_of_a_malformed_tile_is_not_late``, bench run 3 (tile 5207,
       short, ``tlast`` at ``n = 1100``, which fails on a checker without the term), ``equiv`` of
       ``gse_eco2``
   * - ap
     - No listed test had a missed deadline followed by a tile whose packet ends during its load,
       the sequence in which a flag without ``armed`` fails.
     - minor
     - The late-then-on-time check of ``deadline:edges`` ends the second packet during its load.
     - bench run 3, tile 5204, and the mutant without ``armed``
   * - aq
     - A changed net rerouted on M1 to M4 loses its wires on V4 and above, and a net that only
       loses a pin keeps a stub, so a tap on a net with upper wires changes masks that must stay.
     - serious
     - The stage stops on a changed net with a wire or via above M4, and the patch takes nets of
       the same logic that lie on M1 to M4 (the ring's change at the read multiplexer). The splice
       holds every unchanged net to the base's DEF text, and the mask list fails on any other
       layer.
     - run r39 (the first ring tap refused), ``frozen`` of ``gse_eco2`` (V4 to M9 unchanged), mask
       list (7 of 43 layers changed, all within M1 to M4 and V1 to V3)
   * - ar
     - Without a frozen table and goals for cells, a moved or resized cell or a V4 change would
       pass.
     - moderate
     - ``gse_eco2`` keeps ports, pins, pin order, outline, placement, base layers and the clock tree
       and V4 to M9, with goals of zero cells added, moved, removed and resized.
     - ``frozen`` and ``goals`` of ``gse_eco2``
   * - as
     - The new flop loads a clock leaf, which might break the 40 ps transition with only a spare
       buffer, itself a clock net above the final level, for repair.
     - moderate
     - The leaf drives two flops of the error flags, so a third load is small, and no buffer is
       allowed on a clock net. The whole layout is timed again.
     - ``clocks`` and ``electrical`` of ``gse_eco2``, the own clock report
   * - at
     - The endpoint comparison pairs registers by name, and the spare flop keeps its own name.
     - minor
     - ``derive.py`` maps the spare to the new register, and the sign-off's ``equiv`` matches
       renamed registers.
     - ``derive.py`` (0 differing endpoints), ``equiv`` of ``gse_eco2``
   * - au
     - Nothing said which patch carries the model's change.
     - minor
     - The test patch carries the model, the generator, the cases and the bench, and
       ``make eco2-sources`` applies both patches.
     - CI (``make eco2-sources``, the patched model's tests and the replay)
   * - av
     - The first mapping gave each cluster the nearest spare group that held every kind it needed,
       which left x1 gates and flop outputs driving 20 to 48 um of new wire. The whole sign-off of
       that layout found 28 pins over the 75 ps slew limit at SS, up to 105.8 ps.
     - serious
     - Each cluster names its group, so that an x1 driver or a QN takes at most about 12 um of new
       wire, and longer runs are driven by a group's BUFx2. ``ID`` bit 0 is set at the read
       multiplexer's AND4, 65 um south of the frame register, which has no group within 40 um.
     - run r40a (``electrical`` failed), run r40b and r40 (``electrical`` 13 of 13)

Review of the derivative gse_b4
-------------------------------

Release 3.0 adds the derivative ``gse_b4``, whose cube is four 256 by 256 SRAMs, with the function
of release 2.1, as the specification describes under "The derivative gse_b4, from release 3.0". A
review of its plan, by a reviewer who saw the requirements, the plan and the released documents,
found three serious and two moderate cases (aw to ba), and each fix was in the plan before the work
began. A second reviewer, who saw only the requirements, the plan and the specification, read and
simulated the derivative's RTL and found two minor cases (bb and bc) and no fault at the ports. The reviewer confirmed that the mapping puts every sample at the same bit of the 1,024-bit
search read as in release 2.0. Its cycle counts are arithmetic from the testbench and the
specification, not measurements.

.. list-table::
   :header-rows: 1
   :widths: 4 34 10 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - aw
     - The plan let the 20-cycle turnaround grow by the first pair's two extra lane cycles. At 2
       lanes a peak at range 0 puts the first write at edge 19 with no slice, and one slice on each
       of release 2.0's three crossings would give edge 22.
     - serious
     - The bound stays at 20 with its assertion, and the path takes at most one register slice in
       all. The single channel holds the root and the lanes, so it has no crossing to slice.
     - the turnaround assertion in every bench run on ``gse_b4`` (peaks at range 0, 1, 3 and 127
       among the cases), placed timing of the path
   * - ax
     - A read-modify-write loader stalls every odd-row beat for a read, about 1,024 core cycles
       (128 ring cycles) a tile. The testbench's reset sweep starts each point 800 ring cycles after
       the last, and a ring or both-reset point takes about 700, so about 24 of its 36 points fail.
     - serious
     - The loader keeps one beat a cycle, and a 16-beat row buffer supplies the even half of every
       odd-row word.
     - bench run 10 (``reset_sweep``) on ``gse_b4``, unchanged
   * - ay
     - A buffer that holds an even row until its odd row arrives never writes the last even-row
       beats of a short tile. The malformed case's 1,000-beat tile ends in even row 62, so beats 992
       to 999 would come out as the previous tile's words.
     - serious
     - Every even-row beat is written to its bank when it arrives, with the odd half don't-care, and
       is also shifted into the buffer. An odd-row beat takes its even half from the buffer.
     - bench runs 5 and 8 (``malformed``) and the deadline checks on ``gse_b4``, the unit bench's
       short tile ending in an even row
   * - az
     - The testbench instantiates ``gse`` with its default parameters and finds the RTL by library
       search, so a top named ``gse_b4`` is never elaborated, and a parameter that defaults to eight
       banks tests release 2.0's design again.
     - moderate
     - The derivative's top is named ``gse`` with the same ports, its changed units keep their
       module names in ``b4/rtl/``, and its file list puts that folder ahead of the unchanged units.
     - the file list of ``designs/gse_b4.json``, the bench's elaboration of ``gse_b4`` with the
       fakeram7_256x256 models
   * - ba
     - The plan's worst-case tile (33,500 cycles) was low. With 64 windows of nine pairs, the longer
       turnaround and ``P`` of 8, the budget table gives about 34,100.
     - moderate
     - The specification derives the worst case from its budget table, and the bench measures the
       workload tile. Both fit under 39,062.
     - the specification's cycle budget (33,792 cycles), the workload run on ``gse_b4``
   * - bb
     - The kit's model of fakeram7_256x256 clears the whole array on an unknown address or write
       enable under an enable, and the project's model only reads or writes one word, so a change
       that let a bank address go unknown would pass the four-state runs unseen.
     - minor
     - The project's model makes every word unknown on an unknown address or write enable under
       an enable, as the kit's model does, so the fault reaches the ports as unknown words. A model
       that stopped the simulation instead also stopped the scan shift of the netlist, which shifts
       unknown states through the bank registers.
     - the four-state runs of ``gse_b4``, the scan shift of its netlist (17 of 17 chains)
   * - bc
     - The plan gives about 34,100 cycles for the worst-case tile and the specification 33,792. The
       reviewer's tile of 64 windows that all start in an odd row and are not word-aligned took
       32,975 cycles in the released testbench's workload test (cases made outside the repository).
     - minor
     - The specification keeps its derived bound of 33,792 cycles and gives the measured iteration
       of 451 cycles for such a window, which gives 32,960 cycles for the loop and the two streams.
     - the walk measurement of ``make b4-benches``, the workload run on ``gse_b4``
