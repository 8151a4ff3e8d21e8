The tile-matching repair: its test and its mutants (r48)
========================================================

A detection packet that came after its tile's deadline was held by the checker and compared with
the next tile, by the signed difference of the tile numbers. After a step back in tile numbers the
late header named a later tile, so each tile of the step was reported missing while the header
stayed held, and after a repeated number the late packet was stored as the repeat's. The checker now
keeps the number of the last tile that missed its deadline with none of its packet taken, and drops
the next header that names it as stale (commit ``373c24e``, the specification's section
"Tile-matching repair, from release 3.1").

The test is ``tb/tile_matching.patch``, applied to the bench sources after ECO 2's test patch
(commit ``69a48e3``). The model keeps the same record and has 22 new tests (125 in all). The
generator writes two cases. ``missed`` has tile 2 miss its deadline, its late header at 1,300 cycles
after the drain start, and then tiles 0xFFFD to 0x0001 with their own packets, so the step back
crosses the wrap, and a repeated number whose late 0xAAAA packet comes just ahead of the repeat's own
0xBBBB packet. ``missed_edges`` puts headers at 1,279, 1,280 and 1,281 cycles after the drain start,
a header in another tile's deadline cycle, and recorded numbers that set and clear every bit. Each
late header's one detection follows it by 16 cycles, so a checker that holds ``det_in`` misses
the placement. The directed test ``missed_reset`` checks that a core reset clears the record. Run 8
of the bench chains all three, with a budget of 400,000 cycles (it takes 258,348).

On the release 2.1 checker the sign-off's bench fails, run 8 with 30 errors::

    FAIL  bench        15 of 16 items passed
    res_out mismatch at line 3: expected header tile fffd ... detections 2 errors 00 / got ... detections 0 errors 04

and tiles 0xFFFE and 0xFFFF the same way, then the watchdog. ``missed_edges`` alone fails with 36
errors, and the repeat alone returns the 0xAAAA payload where 0xBBBB is expected. On the repaired
checker all 12 runs pass, in the two-state and in the four-state simulator, and no existing case's
expected output changes. The one late header of the committed cases (tile 2 in ``matching``) was
already dropped as stale, since it names a tile earlier than the one in flight.

Mutants were drawn in the checker with a scratch configuration, four draws of 30 and 20 at ``-j 4``.
Two survivors of the first draws led to the present cases: ``missed_number`` bit 5 stuck at 0
(no recorded number had bit 5 set) and a compare that took a difference of -1 as later. The final
draws:

=========== ============ ===============
Draw        All          Control logic
=========== ============ ===============
default     29 of 30     17 of 20
seed 1      27 of 30     16 of 20
seed 2      28 of 30     18 of 20
seed 3      28 of 30     18 of 20
=========== ============ ===============

Of 44 mutants on the repair's lines, one survives: ``hold_waiting`` stuck at 1, which only opens
the checker's clock gate more often. The record's flops load only in cycles in which the gate is
already open (the deadline and a handled header), so no port should see it. That is an argument
from the RTL, checked by no monitor. The other survivors lie outside the repair's lines, in clock
gate enables, the store port, the held header's loads, and ``compare && later`` stuck at 0 in the
missing count.

What the rule leaves as a choice follows from the interface's definition of a missed tile: a header accepted from 1,280 cycles
after the drain start is judged against the record that the deadline has just written, a header
that names the record in another tile's deadline cycle is judged by the difference against the new
record, a tile reported missing because a later tile's header came first is not recorded, and a
malformed tile that misses is. Only the last missed tile is kept, so a source that misses two
deadlines in a row and then steps back still loses tiles. No case checks a malformed tile that
misses.
