The record of the last missed tile cleared by a compare (r52)
=============================================================

Release 3.1 kept the number of the last tile that missed its deadline with none of its packet
taken, and cleared it only when a header named it or a core reset came. With a plain count the
number comes round after 65,536 tiles. If that tile's packet had never come, the record was still
there, so the packet of the new tile of that number was dropped as the missed tile's late packet
and the tile was reported missing. Once the source has sent a packet of another tile, a packet of
the missed tile can only come out of tile order, so the record now ends at the first compare of
another header with the tile in flight, whatever its outcome (commit ``e31cb6e``, one term in the
clear of ``missed_valid``).

The test is the new case ``missed_compared`` in ``tb/tile_matching.patch`` (commit ``df50d47``).
Tile 0x9E37 misses, tiles 0x9E38, 0xDE37, 0x1E37 and 0x5E37 follow with their own packets, and tile
0x9E37 comes again with its own packet of two detections. Three more misses are each followed by
one other kind of compare before their number comes again: a later header held past a tile, a
stale header, and a header taken while its tile loads. ``missed_edges`` changed where the old rule
no longer holds. Its header at 1,279 cycles is compared and opens a packet that the deadline cuts,
which now clears the record of the tile missed before, and in its last part the older miss's stale
header clears the later miss's record. A cut tile followed by a repeat keeps the rule that a cut
packet makes no record. The model clears its record at every compare, and 8 model tests of the
clear are new (135 in all). Run 8 chains the new case, with a budget of 500,000 cycles (it takes
363,548 in the two-state simulator).

On the release 3.1 checker, ``missed_compared`` alone fails with 32 errors::

    ERROR: res_out mismatch at line 19
    expected header tile 9e37 targets 2 detections 2 errors 00
    got header tile 9e37 targets 2 detections 0 errors 04

``missed_edges`` alone fails with 48 errors, and the sign-off's bench fails 15 of 16 (run 8).
Each part of the two cases was also run alone on release 3.1. The parts that test the clear
fail, and those that test unchanged rules pass (the cut tile, the tile's own header and the
recorded tile's header in the deadline cycle, and the header at 1,281). On the repaired checker
the bench passes 16 of 16 for ``gse`` and for ``gse_b4``, and run 8 passes in the four-state
simulator (349,006 cycles).

Mutants were drawn with a scratch configuration as in r48, with the top and the stream unit open.
A first default draw caught 28 of 30. One survivor, ``header_now`` stuck at 0 in the candidate,
judges every header a cycle late. That gave the same outputs for a header with a detection at
1,279, so that header's packet is now the header alone, which must settle its tile with error bits
0. The final draws:

=========== ============ ===============
Draw        All          Control logic
=========== ============ ===============
default     29 of 30     18 of 20
seed 1      27 of 30     16 of 20
seed 2      28 of 30     18 of 20
seed 3      28 of 30     18 of 20
=========== ============ ===============

Of 47 mutants on the record and compare lines, ``hold_waiting`` stuck at 1 (as in r48) and
``compare && later`` stuck at 0 survive. By a reading of the RTL neither reaches a port. Hand-made
copies of the clear were run as well. A clear only on stored headers, on every compare but a stale
one, only on headers handled at once, only on held headers, and a record kept through a core reset
are each caught. A clear on every compare but that of a later header passes every run. A header held
because it names a later tile is compared again with the next tile before any other header is
taken, and that compare clears the record anyway, so the ports cannot tell the two apart. The
notes of the cases say so.
