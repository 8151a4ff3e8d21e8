Power grid at 937.5 MHz (r32)
=============================

At the new core period of 1066.667 ps the standard cells and the SRAMs' own
Liberty power rise by about a sixth, and the block draws 69.6 mW in the
sign-off's workload run. We want the static drop within 2.0% on each rail, so
that the chip keeps at least 1.0% of the 3% that the specification allows.

First map
---------

Run r32a built the layout with the grid of release 1.1 and ran the sign-off's
IR check alone on it::

    r32a  PASS  ir  2 of 2 items passed, 1006 s
          drop/VDD  2.5976 % (at most 3), 18.2 mV at u_stream.u_targets.u_list.u_ram (218.852, 12.96)
          drop/VSS  2.5936 % (at most 3), 18.2 mV at u_stream.u_targets.u_list.u_ram (218.852, 12.576)

Two places stand out in the map (left below). The south-east corner is the
one of run r27. The core is 225.07 um wide, so the M7 pairs, every 43.2 um from
10.8 um inside the west edge, end at x = 185.8 um, and the last 40 um have no
M7. The M9 strap at x = 226.8 um carries 0.00 mA, and the target list's SRAM is
fed along the 0.288 um M6 straps from the pair at 186.8 um. The second place is
the kernel memory at 14.7 mV (2.10%) on VDD, which alone misses the goal. It
draws 4.2 mW (2.66 mW of Liberty power and the assumed 1.5 mW), and the
solver takes all of it on the middle column of its M4 bars, x = 93.0 um,
right under the clock trunk. The nearest M7 straps are 7.5 um east (the pair at
99.4 um) and 36 um west, so the current runs along M5 up and down the macro and
then along M6 to them. The whole centre region between the pairs at 57.2 and
99.4 um is warm (10 to 13 mV), since it holds the densest logic.

.. image:: ../doc/images/ir_drop_r32.png
   :width: 640
   :alt: VDD drop of runs r32a and r32b, with the M7 straps dotted and the clock trunk solid

To see which layers hold the kernel memory's drop, we solved r32a's exported
layout again in the layout tool with one layer at a time made nearly ideal
(sessions r32w, scratch scripts not kept). Its VDD drop of 15.0 mV there fell
to 8.0 mV with M5 ideal and to 6.9 mV with M6 ideal, and by only 0.3 mV with
the M5 to M6 vias ideal. The drop is in the lateral runs to the M7 pairs, so a
pair near the middle column helps more than wider or denser straps over the
macro. The same sessions regenerated the grid with candidate pairs: the east
pair alone left the kernel memory at 15.0 mV, an east pair and a pair 3 um
west of the trunk gave 9.7 mV (worst 10.1 mV, at cube bank 6), and the second
pair at x = 78 um, in the middle of the free span, gave 12.0 mV.

Grid change
-----------

Two M7 pairs are added in the grid script, both with the strap width, spacing
and vias of the others. One stands 10.8 um inside the core's east edge, as the
first stands inside the west edge, and runs from the south edge to the
keep-out. The other stands over the kernel memory with its VDD strap's east
edge 3.0 um west of the memory's middle (``kernel_pair_clearance``). The
memory is centred in the centre region, as the clock pin is, so that line is
the trunk's. Its M7 wires lie between x = 93.0 and 94.2 um in r32b, 3.0 um
from the nearer strap. No other strap changes.

==================================== ==================== ======================
Item                                 Before (r32a, r32c)  After (r32b)
==================================== ==================== ======================
M1, M2 rails                         0.018 um every row   same
M5, M6 straps                        0.12 and 0.288 um,   same
                                     5.4 um a rail
M7 pairs (VSS strap x, um)           13.0, 56.2, 99.4,    13.0, 56.2, 88.6,
                                     142.6, 185.8         99.4, 142.6, 185.8,
                                                          215.3
M8, M9 straps                        1.6 um, 21.6 um a    same
                                     rail
M6 to M7 via arrays, each net        175                  241
M7 to M8 via arrays, each net        45                   62
==================================== ==================== ======================

Each VDD strap stands 1.088 um east of its VSS strap. The two pairs take
about 52 more of the core's 3,516 M7 tracks.

Results
-------

::

    r32b  PASS  ir  2 of 2 items passed, 961 s
          drop/VDD  1.4719 % (at most 3), 10.3 mV at u_engine.u_cube.g_bank[6].u_bank.u_memory.u_ram (122.57, 146.856)
          drop/VSS  1.4654 % (at most 3), 10.3 mV at u_engine.u_cube.g_bank[6].u_bank.u_memory.u_ram (122.57, 146.856)

================================== ============== ============== ==============
Figure                             r32a           r32c           r32b
================================== ============== ============== ==============
grid                               release 1.1    release 1.1    two more pairs
static drop, VDD                   2.60%, 18.2 mV                1.47%, 10.3 mV
static drop, VSS                   2.59%, 18.2 mV                1.47%, 10.3 mV
worst point                        target list                   cube bank 6
VDD drop at the kernel memory      14.7 mV                       9.5 mV
VDD drop at the target list        18.2 mV                       5.9 mV
gcell edges over capacity          96             69             66
router markers, antenna            0, 0           0, 0           0, 0
setup WNS at SS, hold WNS at SS    45.6, 13.0 ps  44.0, 12.4 ps  48.7, 10.9 ps
setup WNS at FF, hold WNS at FF    221.1, 9.2 ps  224.2, 9.5 ps  225.6, 7.7 ps
signal wire, of it on M7                          612,199 um,    618,396 um,
                                                  54,771 um      55,130 um
trunk report                                      PASS, 0        PASS, 0
                                                  segments       segments
================================== ============== ============== ==============

The worst point is now cube bank 6 in column 2, whose column has no M7 pair
over it (banks 4 to 7 read 9.1 to 10.3 mV, banks 0 to 3 6.0 to 6.4 mV), so the
block leaves the chip 1.53% on each rail. The trunk report of r32b::

    trunk core_clk: 654 nets above the last buffer level, 12188.4 um of wire (M2 25.3, M3 28.7, M4 41.1, M5 72.5, M6 4278.3, M7 7742.5)
    trunk core_clk: 98.6% of it on M6 and M7
    trunk report: PASS, 0 segments below M6 longer than 3 um outside pin access

Bump-fed drop
-------------

``make ir-bumps`` solves the layout in the layout tool with the instance power
of a sign-off IR run, first over every M9 pin as the sign-off does, and then
at bumps on the M9 straps (r32d, on r32b with the power of its IR run). Each
rail's bumps stand on a square lattice of the pitch, VDD's centred on the die
and VSS's shifted by half a pitch both ways, and each bump moves onto the
nearest strap of its net, either as a contact the strap's width or as a 16 um pad that feeds
the strap's length under it. The feed is the rise over the pin-fed figure.

============ ================ =============== ================ ===============
Feed         VDD              VDD feed        VSS              VSS feed
============ ================ =============== ================ ===============
M9 pins      1.55%, 10.9 mV                   1.53%, 10.7 mV
bumps, 50 um 3.36%, 23.5 mV   1.80%           2.64%, 18.5 mV   1.11%
pads, 50 um  2.77%, 19.4 mV   1.21%           2.19%, 15.4 mV   0.66%
bumps, 40 um 2.54%, 17.8 mV   0.99%           2.20%, 15.4 mV   0.67%
pads, 40 um  2.28%, 16.0 mV   0.73%           1.78%, 12.4 mV   0.25%
bumps, 30 um 2.11%, 14.8 mV   0.56%           1.88%, 13.1 mV   0.35%
pads, 30 um  1.93%, 13.5 mV   0.38%           1.62%, 11.3 mV   0.09%
bumps, 25 um 1.78%, 12.4 mV   0.22%           1.77%, 12.4 mV   0.24%
pads, 25 um  1.57%, 11.0 mV   0.02%           1.56%, 10.9 mV   0.03%
============ ================ =============== ================ ===============

At 50 um the M9 straps alone take 1.80% on VDD, and the sum is over 3%. Point
bumps must stand at most 40 um apart on each rail for the sum to stay within
3% (2.54% on VDD), but then the straps take 0.99%, the chip's whole share of
the budget. Bumps 30 um apart (0.56%) or 16 um pads 40 um apart (0.73%) keep
the straps within that share with room for the bumps and the chip's grid. VDD reads worse than VSS at 50 um because of where its lattice falls on
banks 4 and 6.

The pin-fed figure of the analysis is 0.6 mV above the sign-off's, because
the layout tool takes the platform's resistances per um and the extraction
rules' for M8 and M9, where the sign-off sets the kit's sheet values. A r32w
session on r32b's layout with those sheet values gave the sign-off's 10.3 mV
(4.11 against 4.09 mV on average). The feed is the difference of two solves
with the same values.

Runs
----

All runs used at most 4 threads. An update of the ``scan_en`` exceptions in
the functional constraints reached the worktree while r32a was building, so
r32a was built with the committed constraints and the others with the update.

===== ========================================================================
Run   What, and where its output went
===== ========================================================================
r32a  ``make final NUM_THREADS=4`` with the committed grid, then ``signoff run
      signoff/gse.toml --only ir -j 4 --out /var/cache/gse-scratch/grid/ir1``
r32b  the two pairs, ``make final NUM_THREADS=4``, then ``--only ir`` into
      ``/var/cache/gse-scratch/grid/ir2``
r32c  the committed grid again with the updated constraints, in a copy of the
      worktree under ``/var/cache/gse-scratch/grid/base``, for the timing and
      routing figures of the table
r32d  ``make ir-bumps IR_RUN=/var/cache/gse-scratch/grid/ir2 BUMP_PITCHES="50
      40 30 25"`` on r32b
r32w  layout-tool sessions on the layouts that r32a and r32b exported, with
      the sign-off's instance power: layers made ideal, candidate pairs, and
      the kit's sheet values
===== ========================================================================

``scripts/ir_drop_map.py --run .../ir1 r32a --run .../ir2 r32b --trunk --out
doc/images/ir_drop_r32.png`` drew the map, and ``--report`` printed the SRAM
drops and the current into each strap.

Not checked
-----------

Only the IR check of the sign-off ran on these layouts. The timing figures are
the flow's own, and the whole sign-off, its timing, DRC and LVS were not run.
The drop keeps the sign-off's assumptions (ideal supplies on the pins, each
SRAM's power on its middle column, the assumed SRAM powers). The bump-fed
figures leave out the bumps' own resistance and the chip's grid above the
block, and they depend on where the lattice falls. Current density was not
judged. The columns of banks 4 to 7 still have no M7 pair over them.
