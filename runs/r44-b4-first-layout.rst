First layouts of gse_b4 and their first whole sign-off (r44)
============================================================

Run r44 is the first flow of the derivative from synthesis to GDS (``make b4-gds`` at commit
``70e49a9``, 3 minutes 39 seconds at 8 threads) and a whole sign-off of it without ``--record``.
The flow runs the release's scripts in a folder of links, with the derivative's own settings,
floorplan, spare groups and clock tree, on the outline derived from its first synthesis (60,099
cells, die 234.252 by 195.210 um).

Channel width
-------------

The channel between the two bank columns faces 2,092 signal pins. Trial global routes of the
placed design at a fixed outline sized it (``make b4-congestion``, the congestion map and the
placed picture read at each width, in a working copy before commit ``70e49a9``):

========= ============================= ========================== ===================================
Channel   Gcell edges over capacity     Mean and 90th percentile   Note
                                        of the channel's usage
========= ============================= ========================== ===================================
80 um     286                           65%, 83%                   logic spilled over the east column
90 um     0                             62%, 80%                   tightest gcell at 102%
103 um    0                             60%, 80%                   tightest gcell at 101%, taken
112 um    0                             61%, 78%                   east region only 38.9 um wide
========= ============================= ========================== ===================================

The hottest strip is the gap of the west column (91% mean), which carries the tile streams into
the channel.

Results by stage
----------------

========== ================================================================================
Stage      Result
========== ================================================================================
placement  setup +31.9 ps at SS, TNS 0, 81,412 cells with taps, 816 spare cells in 102 groups
clock tree setup +54.5 ps, hold +4.8 ps, 1,028 hold buffers
routing    1 gcell edge over capacity, 0 router markers
final      setup +47.7 ps at SS, hold +16.9 ps at SS and +7.8 ps at FF
GDS        DEF ``e872fc25``, netlist ``d8dbb119``, GDS ``7f490c45``
========== ================================================================================

The whole sign-off of that layout ended in SIGNOFF FAIL with 25 checks passed
(``excerpts/signoff-b4-whole-r44.txt``)::

    FAIL  electrical   7 of 13 items passed, 646 s
            fail slew/func/SS: 3 pins over; worst core_clk_root_buffer/A 0.09372 ns (at most 0.075), core_clk_branch_west_buffer/A 0.08221 ns (at most 0.075)
    FAIL  sdc          19 of 23 items passed, 1793 s
            fail read/func: constraints/gse_func.sdc:49: cell 'fakeram_256x128' not found
    FAIL  goals        5 of 6 items passed, 0 s
            fail placed_cells: 91097 (at most 90000)
    ERROR record       0 of 1 items passed, 0 s

Setup was +53.0 ps at SS, hold +16.8 ps at SS and +7.8 ps at FF in both modes, the static drop
1.48% on VDD and 1.45% on VSS with the grid of release 2.0's rule, and standard-cell power 15.10 mW.
Bench, equivalence, crossings, placement, routing, LVS, DRC, grid, IR, clocks and gate-level
simulation passed. The record check fails until a run with ``--record`` writes the row.

Causes and fixes
----------------

* ``sdc``: the constraints load the Grade 1 setup from ``build/grade1``, which is gse's, so the
  sign-off of gse_b4 from the project's root looked for fakeram_256x128 and derated the wide banks
  as standard cells (5%). The constraints now take the setup from ``GRADE1_SETUP`` where a
  design's modes name one (commit ``ba8873b``). gse and ECO 2 were rebuilt with that change in a
  clean folder and came out bit for bit (DEF ``a94181e5``, netlist ``bac46ea4``, GDS ``f0b24e26``;
  ECO DEF ``c180c908``, netlist ``069c35ec``, GDS ``cdc72b00``).
* ``electrical``: the clock's root buffer and the west branch buffer see input transitions of 93.7
  and 82.2 ps. The west branch runs about 90 um along the gap from the trunk in the channel to the
  west strip's tap, farther than any branch of release 2.0.
* ``placed_cells``: the setup repair after placement took sizing from -84.9 to +6.7 ps with 2
  endpoints left, and then buffering added 16,129 cells and removed 3,438 to reach +27.5 ps. A
  trial with buffering left out of that one repair (``-skip_buffering``) ended at +51.5 ps with
  5,339 added and 2,426 removed, 8,495 fewer cells at placement.

The project's own checks on this layout (``make b4-checks``) passed 9 of 10: trunk report, clock
transition 38.0 ps at SS and 24.9 ps at FF, scan shift of 17 chains (16 of 873 or 874 flops, the
ring chain of 378), four-state check, 1,535 hold cells, views, flow check, floorplan check (SLVT
10.8% of the routed cells) and equivalence. The views check failed at SS on ``res_out_tdata[0]``,
whose model is 2.95 to 3.51 ps early against the routed timing (2 ps allowed). Its output buffer
stands about 14 um from the pin, since the result stream's pins lie under the east bank column,
and the model's load axis takes in that wire. The 800 MHz timing run gave +236.4 ps at 1250 ps.
