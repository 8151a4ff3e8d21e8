Repairs on forecast wires, SRAM clocks ahead, chains along the tree (r22)
==========================================================================

Run r22 carries out the first fixes of the plan in ``r21``, on the netlist of
release 1.0 (no clock gates inferred yet), from placement to extracted timing.
It was run three times, each from the placement of the one before or anew:

* r22a (commit ``fc913a5``): the repairs' estimates follow the extraction
  rules, the placer keeps none of its own repairs, and each SRAM's clock moves
  up its branch until it leads the mean clock of its launching registers by
  50 ps at FF.
* r22b (commit ``9e9e95e``): as r22a, with the lead taken against the
  earliest launching register (design review, case l) and the chains stitched
  again along the tree (r20).
* r22c (commit ``2694d47``): as r22b, with the repairs aiming 40 ps past
  setup in place of 10.

The placement of r22a shows the effect of the estimates::

    [INFO GPL-1013] Total timing-driven delta area: 0.00 (+0.00%)
    [INFO RSZ-0034] Found 10720 slew violations.
    [INFO RSZ-0038] Inserted 16308 buffers in 10099 nets.
    place: setup WNS 70.6 ps, TNS 0.0 ps

Setup repair after placement added no buffer, where release 1.0 added 7,750
on top of the placer's 33,000. The electrical repair's 16,308 buffers are
those of the transition limit (``r21``).

Without the placer's buffers, the cells after placement are packed closer in
the centre, and global routing leaves 634 to 731 gcell edges over the adjusted
capacity, against 21 before. Detailed routing took 129 s instead of 15 and
ended with no marker, so we kept the placement as it is. Two trial placements
(exp5 and exp6, not kept) let the placer keep the repairs of its later pass
(``-keep_resize_below_overflow 0.25``, the second also routability driven):
both left only 28 edges over capacity, but the placer added 20.9% of area
again and the placement had 101,354 cells, so they were not taken.

The SRAM clocks. The clock-tree log gives each macro's lead::

    cts: u_engine.u_cube.g_bank\[0\].u_bank.u_memory.u_ram clocked 49.2 ps ahead of its earliest register at the fast corner
    cts: u_engine.u_kernel.u_memory.u_ram clocked 49.6 ps ahead of its earliest register at the fast corner
    cts: u_stream.u_checker.u_store.u_ram clocked 12.9 ps ahead of its earliest register at the fast corner
    cts: u_stream.u_targets.u_list.u_ram clocked 30.3 ps ahead of its earliest register at the fast corner

The banks and the kernel memory reach the lead four levels up. The detection
store and the target list stop at their unit gate's net, since a macro behind
a gate stays gated, and keep some hold buffers.

Results
-------

The cell counts are those of ``scripts/repair_census.py`` on the final DEF
(macros included), hold buffers by ``scripts/hold_cells.py``, and setup by the
flow's extracted timing at SS, except where the sign-off is named.

================================= =========== =========== =========== ===========
Figure                            release 1.0 r22a        r22b        r22c
================================= =========== =========== =========== ===========
cells after placement             103,655     82,265      82,265      82,265
cells after routing               112,122     92,618      88,415      89,084
hold buffers                      8,980       4,826       1,484       1,509
at SRAM inputs (and mixed)        3,987       99          104         n. m.
at scan inputs (and mixed)        3,297       3,542       51          n. m.
at flop D pins                    1,125       1,106       1,238       n. m.
setup WNS at SS, flow             +190.8 ps   +86.4 ps    +16.6 ps    +82.3 ps
setup WNS at SS, sign-off         +223.8 ps   n. m.       +23.9 ps    n. m.
hold WNS at SS / FF, flow         +14.6/+9.9  +15.5/+9.8  +27.8/+10.8 +27.2/+10.3
router markers                    0           0           0           0
standard-cell power, sign-off     15.28 mW    15.57 mW    n. m.       n. m.
================================= =========== =========== =========== ===========

n. m.: not measured.

The worst path of r22b at SS runs from ``tile_in_tvalid`` through logic in
the east region and back to ``u_stream.u_loader.ready`` in the centre, with
13 buffers of the electrical repair on the way. The sign-off gave +23.9 ps
(``--only slack``), under the 25 ps that the integration notes promise, so
r22c raises the repairs' setup margin to 40 ps, which gave +82.3 ps in the
flow for 669 more cells.

The power of r22a (``--only power``) did not fall: the 17,887 buffers of the
electrical repair sit on the same busy nets of the search and the lanes as the
placer's buffers did, and draw 2.9 mW. The power goal needs the flops and the
clock tree, which is the next run (``r23``).

Not run on these layouts: the whole sign-off, the scan shift (the chain check
of the final stage passed on each), and the equivalence check.
