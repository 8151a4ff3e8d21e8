The layout of gse_b4 in release 3.1 and its whole sign-off (r50)
================================================================

``gse_b4`` takes the release's RTL from ``rtl/`` with its own units from ``b4/rtl/``, so the
tile-matching repair reached it with no change of its own. Its flow ran unchanged from release 3.0
with the new stage after routing. Synthesis gave 59,713 cells and 14,371 registers, against 60,099
and 14,354 at its first synthesis. The outline is the one fixed from that first synthesis (45,728 um2).
Placement, the tree and routing gave no overflow and no router marker. The clock slew stage found no
net over 40 ps and left the database as it was, so its final DEF is the same with the stage as
without it.

Run r50 is the whole sign-off with ``--record`` at commit ``36e9e0c`` (39 minutes at 8 threads).
The bench sources were written again during the run, for the one line of the bench notes that
``e9b1f76`` changes, after the bench check and before the mutants and the netlist simulations::

    PASS  mutants      2 of 2 items passed, 2328 s
    PASS  goals        6 of 6 items passed, 0 s
    figures: ... synth_cells=59713 die_area_um2=45728 ... setup_slack_ns=0.05564 hold_slack_ns=0.005907 ... standard_cell_power_mw=14.071
    SIGNOFF PASS gse_b4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

======================================== ================ ================
Figure                                   r45 (3.0)        r50 (3.1)
======================================== ================ ================
setup at SS, functional mode             +54.0 ps         +55.6 ps
hold at SS and FF, both modes            +16.5, +6.9 ps   +19.3, +5.9 ps
scan shift setup at SS                   +855.4 ps        +734.3 ps
placed cells                             79,972           81,937
hold cells (own count)                   1,391            1,496
static drop, VDD and VSS                 1.01%, 0.92%     1.01%, 0.91%
standard-cell power at TT, workload      14.40 mW         14.07 mW
clock transition, own report SS and FF   37.5, 25.1 ps    37.7, 25.9 ps
SLVT share of the routed cells           10.7%            10.8%
======================================== ================ ================

The own checks (``make b4-checks``, 10 of 10) ran on the same layout: the trunk report with no
segment below M6 longer than 3 um, 17 of 17 chains shifted through, the four-state check, the flow,
floorplan and equivalence checks, 909 spare cells in 101 groups, and the views' 34 model arcs
within 2 ps. The bench's workload tile is 31,531 cycles, as in release 3.0. Run r50c
(``make b4-signoff-800``) times the layout at 1250 ps: +239.0 ps setup and +5.9 ps hold.

Placed cells rose by 1,965 while synthesis gave 386 fewer cells. We did not trace which repair
added them, and the count stays within its goal of 90,000. Hold at FF is 1 ps thinner than in
release 3.0, with the 8 ps uncertainty already taken.
