ECO 2
=====

ECO 2 gives the detection sources a deadline of 1,280 cycles, sets results header error bit 5 for a
packet that uses the added 256 cycles, and moves ``ID`` to 0x47534503. It is made on the routed
database of release 2.0 by changing metal only: every cell of release 2.0 stays where it is, the
new gates and the new flop are spare cells of that layout, and only M1 to M4 and V1 to V3 change.
The specification's section on ECO 2 gives the function, and the interface's "Deadline" gives the
boundaries from the ports.

From release 3.1 the RTL change is part of ``rtl/`` and ``gse`` is laid out anew, so the stage
below is no longer built. Its scripts run at commit ``cd947cb`` (release 3.0), whose Makefile held
the targets that ``eco2.mk`` keeps here. ``test.patch`` is still applied to the bench sources of
every build (``make sources``).

Files
-----

==================== ==========================================================================
File                 Contents
==================== ==========================================================================
``rtl.patch``        The RTL change, in the checker, the stream unit and the ring node
``test.patch``       The model, the case generator, the testbench and the changed cases
``replay.py``        Replays every 2.0 case through the patched model and allows only the
                     differences that the change explains
``patch.txt``        The gate-level patch, written against the routed netlist of release 2.0
``derive.py``        Maps the patch onto spares and checks it against the new synthesis
                     (``netlist.py`` reads netlists, ``simulate.py`` simulates them)
``eco.tcl``          The spare connections and the routing of the changed nets
``splice.py``        Splices the new wiring into the base and holds the rest to the base
``final.tcl``        Reads the spliced layout back and writes the final database and netlist
``paths.tcl``        Worst setup and hold through every changed net, on the base and the ECO
``report.py``        The stage's report
``picture.tcl``      The layout picture with the used spares marked
``mask_list.py``     Layer-by-layer comparison of the 2.0 and 2.1 GDS files
``base.sha256``      The sums of release 2.0's routed DEF, netlist and GDS (run r38)
``eco2.mk``          The make targets of the stage and of its checks, as run at ``cd947cb``
==================== ==========================================================================

The frozen sources stay as they are. ``make eco2-sources`` copies ``rtl``, ``tb``, ``model``,
``sim`` and ``tests`` to ``build/eco2/src`` and applies both patches there, and everything of the
ECO reads that copy.

Regression
----------

``replay.py`` plays every case of release 2.0 through the patched model. The inputs of each case
(``ring.hex``, ``tile_in.hex`` and ``det_in.hex``) are read from the patched copy and are first
held against the committed 2.0 files, since the test patch moves one packet of ``matching``. Every
output word is then compared with the committed 2.0 file, and the outputs in the patched copy,
which the ECO's testbench reads, must equal the replay word for word. Only these differences from
release 2.0 are allowed:

================ ======================================================================
Class            Allowed difference
================ ======================================================================
``ID``           a read of address 0x00 in ``ring_expect.hex``, 0x47534502 to 0x47534503
moved packet     in ``det_in.hex`` of ``matching``, the header of the late packet of tile
                 number 2, whose wait for ``tile_out`` beats moves from 1,100 beats into
                 its own tile's drain to 1,408 or more in the same drain, with no other
                 bit changed (one header at most)
================ ======================================================================

No ``tile_out``, ``res_out`` or ``counts`` word may differ. The moved packet's tile is reported
missing before and after the move, because its header now comes after the deadline of 1,280 cycles
and outside the model's margin of 128. Each differing word is printed with its case, file, line and
class, and the script fails on any word outside the table, on a case whose inputs the model
refuses and on a case missing from either folder. It also checks three rules of the specification
from the files alone: every ``ID`` read expects 0x47534503, a results header with bit 37 set has
detections and neither error bit 2 nor 4, and a packet that waits into its own tile's drain either
ends clear of both boundaries or is reported missing.

``tests/cases/eco2_replay_faults.py`` in the patched copy plants 15 disallowed differences in copies
of the cases and 4 in copies of the patched model, and requires the replay to fail on each, naming
the planted word, and to pass on the clean copies (``make eco2-replay eco2-replay-faults``). The
replay of the 2.0 ``matching`` case before the move fails, as it must, because its late packet lies
in the added window.

The patch
---------

The patched RTL is synthesized with the release flow's script and settings
(``build/eco2/synth/gse.v``, the ``files.synth`` of ``gse_eco2``). ``derive.py`` simulates that
netlist and the routed netlist of release 2.0 on the same 65,536 random words at every leaf
(register outputs, ports and macro outputs, which keep their names), with ``scan_en`` held low,
and compares the next state of every register, every macro input and every output port. On the
2.0 netlist 43 endpoints differ: the registers behind the deadline compare, the four results
buffer entries of header bit 37, the ring node's read data bit 0, the missing-packet counters, and
the new flag. ``patch.txt`` is the patch written by hand from that comparison and from the routed
netlist's gates, in the fewest gates of the spare mix that we found:

================================ ========================================= =====================
Change                           Gates                                     Spare group
================================ ========================================= =====================
deadline of 1,280                the compare's AND4 takes ``count[8]``     77
                                 through a spare inverter of the flop's
                                 QN in place of the QN itself
late flag                        a spare ``SDFHx1``, with NOR2 (``armed``  77
                                 and ``count[10]``), NAND2, OAI21 (flag
                                 or late ``tlast``), inverter and AOI21
                                 (cleared with the other error flags)
stored detection beat            NOR2 of the checker's storing beat and    76
                                 the malformed signal
malformed tile                   NAND2 of ``tile_short`` and               85, and a repeater
                                 ``tile_long``, and a BUFx2                in 84
header bit 37                    BUFx2 of the flag, two inverters and      77 (buffer), 75
                                 OAI21 at the four buffer entries' data
                                 inputs
``ID`` bit 0                     NAND2 and inverter at input C of the      92
                                 read multiplexer's AND4 for bit 0
================================ ========================================= =====================

The patch uses 17 spare cells. Each reference names a pin of the base or one of its nets. A
changed net must lie on M1 to M4 alone, so where the natural tap carried wires on M5 or above, the
patch takes another net of the same logic that does not. The ring's frame register and the read
value's buffered net are wired on M5, and no spare group lies within 40 um of the register, so bit
0 is set where the read value is formed, as the inverse of an AND4: its input C is taken low for
address 0x00.

Each cluster of ``patch.txt`` names its spare group. A first mapping took the group nearest the
cells it connects that held every kind the cluster needed. It left x1 gates and flop outputs
driving 20 to 48 um of new wire and broke the 75 ps slew limit at SS on 28 pins (run r40a). The
groups are now chosen so that an x1 driver or a flop's QN takes at most about 12 um of new wire,
and every longer run is driven by a group's BUFx2, which is the only repair the change takes.
``derive.py`` applies the patch to the routed netlist and checks again: every endpoint of the
patched netlist must equal the new synthesis, or it stops. It also checks that the flag's flop
changes only in cycles in which its clock gate is open. The sign-off's ``equiv`` (against the new
synthesis) and ``rtl`` (against the patched RTL) prove it.

The flag's flop takes the clock leaf of the checker's error flags, a leaf of the checker's gated
clock, and goes into the scan chain between ``error_header`` and ``settled``, two consecutive
chain flops on that leaf, with the scan enable of the nearer of the two.

The stage
---------

``make eco2`` runs the stage. The base must be release 2.0 bit for bit, so the stage first checks
the sums of ``build/final`` against ``base.sha256`` and stops if one differs
(``make eco2-base-check-fault`` shows the check failing on a netlist with one changed byte).

1. ``eco.tcl`` reads the routed database, releases the used spares and their tie nets from
   dont_touch, moves each pin of the edits onto its net, and removes the wires of every net whose
   pins changed. It stops if such a net had a wire or via above M4. It writes
   ``build/eco2/layout/1_connect``.
2. In a scratch copy of that database every other net's wires become special wires of the same
   shapes, which the router keeps as they are. Global and detailed routing then route the changed
   nets alone on M2 to M4, with pin access on M1, and the copy is written as ``2_scratch.def``. The
   stage stops on any router marker.
3. ``splice.py`` takes the routed entries of the changed nets from the scratch copy into
   ``1_connect.def``. It stops unless every cell, pin, supply net and unchanged net of the result
   equals the base's DEF text exactly, and unless the changed nets lie on M1 to M4.
4. ``final.tcl`` reads the spliced DEF, checks placement, supply pins, unrouted nets and antennas,
   and writes ``build/eco2/final`` (database, DEF and netlist). The GDS is merged from that DEF.
5. ``paths.tcl`` extracts the base and the ECO alike and reports the worst setup and hold through
   every changed net and of the whole layout, in both modes at both corners, with the hold of the
   two new chain links. ``report.py`` writes them into ``build/eco2/final/eco_report.txt`` with the
   spares used and their places, the pins moved, the wire of each changed net by layer before and
   after, and the 10 um windows of the patch.
6. ``picture.tcl`` draws the layout with the used spares marked, and ``mask_list.py`` compares the
   two GDS files layer by layer (``build/eco2/final/masks.txt``). It compares each cell's shapes
   and the top cell's placements. The merged GDS places every via as an instance of a via cell,
   so an instance of a ``VIA_*`` cell that draws only metal and via layers counts as wiring on
   those layers, and any other differing instance fails the list as a change of the hierarchy.
   ``make eco2-mask-faults`` plants an M5 shape, removes a V4 shape and moves a cell, and each
   must fail.

The used spares are listed in ``build/eco2/patch/used.txt``. The floorplan check, the scan check
and shift, the hold-cell count and the spare table take that list (``USED_SPARES``) and count the
listed cells as design cells and the rest as spares.
