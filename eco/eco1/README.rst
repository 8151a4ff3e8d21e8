ECO 1
=====

ECO 1 adds the TDM ambiguity images of three transmitters to the ghost checker and moves ``ID``
to 0x47534502. It is made on the routed database of release 1.1, so that the signed-off layout
stays as it is apart from the cells that the change needs. The specification's section on ECO 1
gives the function.

Files
-----

=================== ==========================================================================
File                Contents
=================== ==========================================================================
``rtl.patch``       The RTL change, in the ghost checker and the ring node's ``ID`` only
``test.patch``      The model, the case generator, the testbench and the new cases
``replay.py``       Replays the inputs of every 1.1 case through the patched model and allows
                    only the differences that the change explains
``cones.py``        Finds the registers and outputs whose logic changed and writes their new
                    cones as a patch for the database (``netlist.py`` reads the netlists)
``eco.tcl``         The ECO stage on the routed database
``picture.tcl``     The layout picture with the added cells marked
``frozen_except.py`` Writes the frozen exceptions of ``gse_eco1`` from the stage's report
``base.sha256``     The sums of release 1.1's routed DEF, netlist and GDS
``drc_windows.py``  Lists the DRC windows of sign-off draws that hold added cells
=================== ==========================================================================

The frozen sources stay as they are. ``make eco1-sources`` copies ``rtl``, ``tb``, ``model``,
``sim`` and ``tests`` to ``build/eco1/src`` and applies both patches there, and everything of the
ECO reads that copy.

Regression
----------

``replay.py`` runs the inputs of each committed 1.1 case (``ring.hex``, ``tile_in.hex``,
``det_in.hex`` and ``counts.hex``) through the patched model and writes the expected outputs into
the patched copy's cases, where the ECO's testbench reads them. It then compares every output word
with the committed 1.1 file and allows only these differences:

============ ===================================================================================
Class        Allowed difference
============ ===================================================================================
``ID``       a read of address 0x00 in ``ring_expect.hex``, 0x47534501 to 0x47534502
flag         in the case that programs ``NTX = 3``, the TDM flag (bit 50) of a detection record
             of a tile with ``NTX = 3``, where the detection lies within one bin of an image at
             +21 or +43 of one of the tile's 16 strongest targets
``FLAGGED``  in that case, a read of 0x0A that grows by exactly the number of such records that
             had no flag before, over every play
============ ===================================================================================

Results headers count targets and detections, not flags, so none may differ. The script names each
differing word with its file, line and class and fails on any other difference. It also holds every
compared ``ID`` read to 0x47534502, and the TDM flag of every tile with ``NTX = 3`` to the image
rule, both written from the specification apart from the model. ``tests/cases/replay_faults.py``
plants 16 disallowed differences in copies and requires the replay to fail on each and to pass on
the clean copy.

The stage
---------

``make eco`` runs the stage. The base must be release 1.1 bit for bit, so the stage first checks
the sums of ``build/final`` against ``base.sha256`` and stops if one differs
(``make eco1-base-check-fault`` shows the check failing on a netlist with one changed byte).

1. Synthesis of the patched RTL with the release flow's script and settings
   (``build/eco1/synth/gse.v``, the ``files.synth`` of ``gse_eco1``).
2. ``cones.py`` compares that netlist with the base's synthesis. Gate and net names differ between
   the two, and a small change of the source moves the mapping of logic far from it, so the
   comparison is by function rather than by structure. Both netlists are simulated on the same
   random words at every leaf (register outputs, ports and macro outputs, named alike in both),
   with ``scan_en`` held low. An endpoint is the next state of a register (its D where its clock
   gates are open, its own value where not), a macro input or an output port. The endpoints that
   differ, and the registers that only the new netlist has, get the new netlist's fan-in cone in
   the patch. A changed register must keep the enable of its base gate, and a new register needs a
   base register of equal enable behind the same gate, or the script stops. The equivalence
   checks of the sign-off then prove the result.
3. ``eco.tcl`` adds the patch's cells and nets to the database, moves every changed endpoint onto
   its new cone, and removes the base cells that drive nothing afterwards. A new flop is the scan
   flop of its synthesized cell. It takes the clock leaf of the nearest base register behind the
   same gate copy, the scan enable net of that register, and a place in the chain behind the
   nearest flop of its clock domain.
4. Every remaining base cell is set LOCKED and dont_touch, and so is every base net that the patch
   does not touch. Fill is taken out and the legalizer places the new cells in the free sites near
   their first places. The wires of every net whose pins changed are destroyed and routed again,
   first globally and then in detail. Repair then buffers and sizes only new cells and touched
   nets, against slew, setup and hold.
5. Fill goes back, each base cell gets its own placement status and dont_touch back, and the stage
   writes ``build/eco1/final`` (database, DEF, netlist, report) before the GDS merge and the
   picture. A database is saved after each step in ``build/eco1/layout``.

The report ``build/eco1/final/eco_report.txt`` lists cells added, base cells removed and resized,
nets rerouted, the new flop's clock and chain, and the 10 um windows that hold new cells.
``frozen_except.py`` turns it into ``signoff/gse_eco1_frozen.toml``, which the configuration of
``gse_eco1`` includes.

Own checks
----------

``make eco1-checks`` runs the base's own checks on the ECO's layout: the trunk report, the scan
shift of every chain, the four-state check on the patched RTL, the hold-cell count, the views and
their check, and the floorplan and scan check. The equivalence of the final netlist with the new
synthesis and with the patched RTL is the sign-off's own (``equiv`` and ``rtl``). The frozen
scripts read ``build/final`` and the sources at the top of the tree, so these run in
``build/eco1/root``, whose ``build/final`` is the ECO's layout and whose sources are the patched
copy.
