The layout of gse in release 3.1, the clock slew stage and the whole sign-off (r49)
===================================================================================

The repaired RTL (ECO 2 and the tile-matching record in ``rtl/``) went through the release flow
unchanged from commit ``c994386``. Synthesis gave 55,733 cells and 12,301 registers, against 54,338
and 12,283 for release 2.0, so the outline, which follows from the synthesized area at 52%, grew from
43,851 to 44,099 um2 (230.040 by 191.700 um). The flow placed 101 spare groups, routed with no
overflow and no router marker, and the final stage timed +51.6 ps setup at SS and +12.0 and +6.7 ps
hold at SS and FF.

The project's clock report failed on that layout::

    clock slow: largest clock slew 49.7 ps at u_engine.u_cube.u_gate.u_cell/CLK, limit 40 ps
    clock fast: largest clock slew 45.2 ps at u_engine.u_cube.u_gate.u_cell/CLK, limit 40 ps

The cube's clock gate hangs on the centre tap's leaf net ``clknet_leaf_0_core_clk_tap_centre``.
The clock tree stage then moved the clock buffers of bank 6 and of the kernel memory up five levels
onto the same net, for their hold lead, and gave its driver the largest clock buffer. That driver
stood at (97.7, 69.1) um, 33 um south of its loads, so the net ran 99 um with 14.5 fF of wire. The
driver's output slew was 25.6 ps and its loads read 47.8 to 53.9 ps after extraction, the macro
buffer of bank 6 the worst. Sign-off's electrical check passed the same layout. On its own SS
parasitics the four loads read 45.2 to 51.9 ps against the SDC's clock limit of 40 ps, so the clock
limit rests on the project's report here.

The flow now has a stage between routing and the final stage (``flow/clock_slew.tcl``, ``make eco``).
It extracts the routed database at SS, measures every clock net's load slews, and moves the driver
of a net over 40 ps to the mean place of its loads. Only that driver is legalized, and its input and
output nets are routed again with their levels' layers. A trunk net over the limit stops the stage,
since the floorplan places those buffers. On this layout one net was over:

======================================== ============ ===========
Item                                     Before       After
======================================== ============ ===========
``clknet_leaf_0_core_clk_tap_centre``    51.3 ps      23.3 ps
driver place                             (97.7, 69.1) (104.4, 107.2)
setup at SS, final stage                 +51.6 ps     +54.7 ps
hold at SS and FF, final stage           +12.0, +6.7  +16.3, +6.7
own clock report, largest slew SS, FF    49.7, 45.2   36.6, 28.5
router markers                           0            0
======================================== ============ ===========

The stage took 7 seconds. On ``gse_b4`` no net is over, and its final DEF was the same with the
stage as without it.

Run r49 is the whole sign-off with ``--record`` at commit ``36e9e0c`` (35 minutes at 8 threads)::

    PASS  mutants      2 of 2 items passed, 1971 s
    PASS  gatesim      24 of 24 items passed, 2121 s
    PASS  goals        6 of 6 items passed, 0 s
    figures: ... synth_cells=55722 die_area_um2=44099 ... setup_slack_ns=0.063197 hold_slack_ns=0.006987 ... standard_cell_power_mw=16.143
    SIGNOFF PASS gse: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is +63.2 ps at SS in the functional mode, hold +13.8 ps at SS and +7.0 ps at FF in both modes,
and shift setup +664.4 ps at SS. The drop is 1.48% on both rails, 79,354 cells are placed, and the
standard cells take 16.14 mW. The project's own checks on the same layout: 1,531 hold cells, 909
spare cells in 101 groups, 17 of 17 chains shifted through, no trunk segment below M6 longer than
3 um, 13.2% SLVT, the four-state check passing, and the views' 34 model arcs within 2 ps. Run r49c
(``make signoff-800``) times the layout at 1250 ps: +246.5 ps setup and +7.0 ps hold.

Against release 2.1 (r40) setup rose from +46.8 to +63.2 ps and FF hold from +3.8 to +7.0 ps, and
power rose from 15.87 to 16.14 mW with 311 fewer placed cells.
