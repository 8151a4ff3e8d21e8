ECO 2 stage on the release 2.0 base (r39)
=========================================

The base in ``build/final`` is release 2.0 bit for bit (DEF a94181e5, netlist bac46ea4, GDS
f0b24e26, the sums of r38), and every step of the stage checks them first. Synthesis of the patched
RTL with the release flow's script gave 55,176 cells against 54,338 for release 2.0, with one
register more (``u_stream.u_checker.error_late``).

Comparing the netlists
----------------------

``derive.py`` simulates the routed 2.0 netlist and the new synthesis on the same 65,536 random
words at every leaf. A first pass at 2,048 words found only 5 differing endpoints, since the
deadline compare matches one count in 2,048, so the stage uses 65,536::

    derive: 26172 endpoints of the new synthesis on 65536 random words; 43 differ from release 2.0, 0 from the patched netlist
    derive: spare_77_sdfhx1 changes in 24704 of 65536 words, 0 of them with its clock gate closed
    derive: 13 spare cells, 48 connections, 34 nets to route again, 47 s

The 43 are the checker's registers behind the deadline compare (``settled``, ``mode``, the store's
address and data registers, ``stored[0]`` and the missing and stale counters' events), the four
results buffer entries of bit 37, ``ring_out_data[0]`` and the new flag. The routed netlist's
compare for count 1,024 is an AND tree on the counter's QN outputs. Its AND4 ``_060482_`` takes QN
of ``count[8]``, so one spare inverter on that input turns the compare into count 1,280. The flag
takes the net ``_026602_`` (a detection beat handled while storing), the error flags' clear net
``_026967_`` and its complement, and the QN outputs of ``armed``, ``count[10]`` and ``beat_last``.

Two choices were made by reading the base's wires. The first ring tap, on the read data net
``_014840_``, and the net it would have taken off the read multiplexer, ``net167303``, both carry
wires on M5, which the ECO must not touch. The patch therefore works at the input of
``ring_out_data[0]`` with a copy of the read select wired on M1 to M4 alone (``net165467``), and
the stage stops if a changed net has a wire or via above M4. The second came after the first stage
run (11 spares): a malformed tile must leave bit 5 clear, which the RTL then qualified, and which
took a NAND2 and a NOR2 of group 84 on the tile control's error bits.

Routing
-------

Every other net, 83,510 of them with 1,492,059 shapes, was held as special wiring in the scratch
copy, and the router routed the 34 changed nets on M2 to M4 in 7 s with no marker. The splice found
every cell, pin, supply net and unchanged net equal to the base's DEF text::

    splice: 34 changed nets from the scratch routing, 83742 nets as in the base, cells, pins and supplies as in the base
    eco: 0 supply pins open, 0 nets without wires
    eco: 0 antenna violations

The changed nets carry 480.6 um of wire (M2 58.8, M3 319.0, M4 102.7 um), none above M4. The ring's
pair of spares stands 39 to 53 um from its nets, so its two nets take 95 um of M3, in the ring
clock domain with 5 ns to spare.

A first reading of the ECO's timing gave 5 ps less setup on an unrelated search path than the base.
The final database had been read from the DEF with the technology LEF alone, which holds no layer
resistance, while the base's database keeps the values that the flow set. ``final.tcl`` now reads
the libraries and sets them as the flow does, and both layouts then time alike.

============================================ ============ ============
Worst slack (ps), flow's extraction          Release 2.0  ECO 2
============================================ ============ ============
functional setup at SS / FF                  +33.9/+228.9 +33.9/+229.3
functional hold at SS / FF                   +11.9/+3.1   +11.9/+3.1
shift hold at FF                             +3.1         +3.1
flag's D, setup at SS                                     +410.9
header bit 37, setup at SS                                +627.7
clear net ``_026967_``, setup at SS          +267.4       +243.5
new chain link into the flag, hold at FF                  +24.8
new chain link out of the flag, hold at FF   +23.8        +34.2
============================================ ============ ============

The flow's extraction reads the worst setup 13 ps below the sign-off (+46.8 ps in r37). The
sign-off's own figures for the ECO are in r40. Early runs of the sign-off on this layout, each into
its own folder: ``frozen`` passed 18 of 18 (no cell added, moved, removed or resized, base layers
and V4 to M9 unchanged, 29 nets rerouted on the 11-spare layout), the bench of ``gse_eco2`` passed
16 of 16, ``coverage`` passed with every line of the changed modules reached, and ``equiv`` passed
6 of 6 with the spare flop matched to the new register.

``runs/excerpts/eco2-report-r39.txt`` holds the stage report's spares, pins moved, wire by layer
and the rows of the touched paths. The layout is DEF 5e4ca445, netlist 78771928 and GDS ba139304.
