ECO 1 stage on the rebuilt base (r26)
=====================================

Release 1.1 was rebuilt from ``c72d764`` into an empty build folder, and its
routed DEF, final netlist and GDS came out with the sums of the release
(06bd1b64, dba89703, b6590c31). Synthesis of the patched RTL with the release
flow's script gave 57,268 cells against the base's 57,176.

Comparing the two netlists
--------------------------

A first compare hashed the structure of every cone, with leaves named by
register, port and macro. It found 7,244 of 27,739 endpoints different, spread
over the search, the cube, the subtract engine and the drain, because synthesis
builds the flat design as a whole and mapped much of it anew. Copying those
cones would have rebuilt a tenth of the layout, so ``eco/eco1/cones.py``
compares by function instead: both netlists are simulated on the same 16,384
random words at each leaf, with ``scan_en`` low, and an endpoint is a
register's next state, a macro input or an output port::

    cones: 13903 base endpoints, 13904 new, 18 changed, 1 added, 0 removed
    cones: new register u_stream.u_ghost.tdm_third$_DFFE_PP_ on core_clk, with 451 base registers on the same clock and enable
    cones: 648 cells and 712 nets in the patch

The 18 changed registers are ``b_tdm[15:0]`` of the ghost checker and
``ring_out_data[1:0]`` of the ring node, exactly what the RTL change implies.

Runs
----

r26a ran the first version of the stage (not committed as such). It placed
649 patch cells, removed 293 dead base cells and added 286 repair cells, and
detailed routing ended with no marker after six passes. ``--only
logic,timing,layout`` into its own folder then failed one check::

    FAIL  electrical   11 of 13 items passed, 838 s
            fail slew/func/SS: 2 pins over; worst wire157346/A 0.07771 ns (at most 0.075), eco1_cell_324/SN 0.07771 ns (at most 0.075)
    PASS  frozen       7 of 7 items passed, 373 s
    PASS  equiv        6 of 6 items passed, 534 s
    PASS  rtl          7 of 7 items passed, 1432 s

The two pins lie behind a full adder of the patch whose output the repair had
buffered at the limit on global-route wires. The stage's repair now aims 10%
inside the slew limit. A review of the RTL and the method, by a reviewer who saw
only the requirements and the plan, then found six faults (cases w to ab of the
design review). The main ones: 320 nets that lost a load in the sweep kept their
old guides, the new flop lengthened a chain to 745 flops, and its clock leaf was
chosen among too few registers and before legalization. All were fixed.

r26b ran the stage at ``95a0953`` (DEF d4502bab, netlist 0ec7c2fb, GDS
58224b7e). A second run at 8 threads gave the same three sums.
``--only electrical,slack,frozen,clocks`` passed::

    PASS  frozen       7 of 7 items passed, 197 s
            note: placement: frozen.except allows 293 changes
            note: clock_tree: frozen.except allows 1 changes
    PASS  electrical   13 of 13 items passed, 663 s
    PASS  slack        42 of 42 items passed, 666 s
    PASS  clocks       16 of 16 items passed, 1603 s

``make eco1-checks`` passed on the same layout: trunk report (0 segments,
98.7% on M6 and M7), clock reports (37.0 ps slew at SS, 31.9 ps at FF), scan
shift of all 17 chains, four-state check on the patched RTL, 2,281 hold
buffers, the views with 34 model arcs within 2 ps at each corner, and the
floorplan and scan check (chains of 743 and 744 flops, 17.9% SLVT).

=========================== ============== ============== ==============
Figure                      Base (1.1)     r26a           r26b
=========================== ============== ============== ==============
cells added                                935            977
base cells removed                         293            293
base cells moved, resized                  0, 0           0, 0
nets rerouted (stage)                      1,167          1,530
nets rerouted (sign-off)                   1,817          1,868
setup at SS                 +123.2 ps      +123.4 ps      +123.2 ps
hold at FF                  +8.6 ps        +8.6 ps        +8.6 ps
worst slew, data            under 75 ps    77.7 ps        under 75 ps
hold buffers                2,273                         2,281
placed cells                77,671         78,313
=========================== ============== ============== ==============

The sign-off counts a net as rerouted when any of its wires changed, which
includes neighbours that the detailed router moved, so its count is higher than
the stage's.

Not run or not passed
---------------------

``tools/equivalence.sh``, which serves the placed netlist of the base, gave no
answer on the ECO's routed netlist against the patched RTL (exit 2 after
833 s), so it is not among the ECO's own checks. The sign-off's ``equiv`` and
``rtl`` passed on r26a's netlist and are the ECO's equivalence checks. The
decks and the function group were not part of these runs.
