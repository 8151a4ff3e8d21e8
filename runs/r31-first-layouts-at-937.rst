First layouts at 937.5 MHz (r31)
================================

Run r31 took the block from synthesis to GDS at the new period of 1066.667 ps,
with ECO 1 in the source and the constraints worked out again for the period.
It ran in steps, each from the stage that changed, at 8 threads, with other
runs sharing the machine.

Synthesis (r31a)
----------------

The synthesis session runs the ring clock at nine core periods, so that the
crossings, whose bounds it drops, are timed one core period apart. Its log
lists the 30 worst endpoints at the constraints' period. All 30 lie in the
search channels (``magnitude`` into ``winner_payload`` and ``winner_key``, and
the bank read registers into ``magnitude``), no crossing is among them and no
clock was relaxed::

    Note: [FLOW-040] 54338 cells, 12283 of them registers, area 20653.6; the clock of 1067 ps is missed by 53 ps, by an estimate of the layout
    Endpoint u_engine.u_search.g_channel[0].u_channel.winner_payload[44]$_DFF_P_/D, slack -117.2397, from u_engine.u_search.g_channel[0].u_channel.magnitude[5][2]$_DFF_P_/CLK

The floorplan took 9,165.3 um2 of cells with scan and derived a die of 229.392
by 191.160 um (43,850.6 um2), against 230.364 by 191.970 um in release 1.1.

Placement (r31b, r31c)
----------------------

The first placement (r31b) ended at -573.2 ps and -197,200.9 ps TNS. Every
failing endpoint was a scan enable of the ring domain. The layout flow times
``scan_en`` from the core clock, and the ring flops took it with the core
clock's nearest edge, which at this period comes 0.025 ps before a ring edge.
A multicycle to the second ring edge mended setup, but the clock-tree stage of
that layout (r31c) then found 404 ring scan enables missing hold by about
8.6 ns (RSZ-9497) and added 2,526 hold buffers, since the two clocks have no
common period (STA-1010). The flow's constraints now time the ring side of
``scan_en`` from a delay of its own on the ring clock and cut the core-timed
delay from it. The placement then met at +41.1 ps and, on the final
constraints, +43.8 ps before the clock tree, with 79,746 instances and 10.2%
SLVT.

Clock tree and routing (r31d to r31f)
-------------------------------------

With the placement at +43.8 ps, the clock-tree stage's setup repair started
at -65.1 ps on 295 endpoints and reached +39.1 ps by sizing alone, then added
14,687 buffers for 6 ps more on three endpoints. The layout ended with 90,844
placed cells, over the goal of 90,000 (r31d, SS +44.0 ps in the final timing).
The stage now repairs setup behind the tree by sizing alone, and routing still
buffers on global routes. That gave 78,020 cells and +48.5 ps (r31e).

The sign-off's timing checks on r31e (``--only
slack,clocks,electrical,sdc,constrained``) passed slack, clocks, sdc and
constrained, with setup at SS of +56.9 ps (``read_data`` of bank 7 into the
magnitudes of channel 3) and hold of +9.7 ps, and failed electrical on 17
pins of one net at up to 77.6 ps. The routing stage's electrical repair now
keeps 10% of the slew limit in hand and runs again after the timing repairs,
which had sized a load inverter up to INVx11 behind an SDFHx1 (94 ps on a
first try with the margin alone). Run r31f is that layout. Its ``--only
slack,electrical`` run passed both, with setup at SS of +46.3 ps and hold of
+9.7 ps, and run r31g timed the same layout at 1250 ps for the 800 MHz grade
(``make signoff-800``): slack passed with +229.6 ps of setup.

========================== ======== ======== ======== ========
Figure                     r31d     r31e     r31f     1.1 (r25)
========================== ======== ======== ======== ========
placed setup WNS, ps       +43.8    +43.8    +43.8    +80.9
final timing SS setup, ps  +44.0    +48.5    +38.3    +120.0
final timing hold SS/FF    12.4/9.5 14.4/9.7 11.6/9.7 14.9/8.6
placed cells               90,844   78,020   78,128   77,682
SLVT share                 12.3%    14.3%    13.6%    17.8%
sign-off setup SS, ps               +56.9    +46.3    +123.2
slews over 75 ps                    17       0        0
========================== ======== ======== ======== ========

The figures of r31d to r31f are the flow's own final timing on extracted
wires, and the sign-off figures come from ``--only`` runs, not from a whole
sign-off.

Worst paths by unit
-------------------

The worst setup path into each unit on r31f, in the flow's final timing at SS
(extracted wires, Grade 1 derates), is below. The search channels, the
subtract lanes, the kernel address and the sequencer's offset ladder all lie
between +38 and +46 ps, so no single unit calls for a pipeline stage, and the
detection stream's ready path of release 1.2 (``det_in_tvalid`` into the
checker's ``ready``) no longer leads.

================================= ======== ================================================================
Unit or interface                 Slack    Worst path
================================= ======== ================================================================
search channels                   +41.5    bank 0 ``read_data`` into channel 0 ``magnitude``
subtract lanes                    +45.1    lane 0 ``tap_q`` into ``high_iq``
kernel memory address             +44.5    search ``best_magnitude`` into ``memory_address``
sequencer                         +38.3    search ``best_right`` into ``target_doppler_offset``
cube banks                        +143.7   stream owner into bank 7 ``request_address``
tile stream inputs                +63.8    ``tile_in_tvalid`` into ``drain_start``
detection and result inputs       +66.8    ``res_out_tready`` into the result buffer's count
tile stream outputs               +135.9   ``tile_out_tuser``
result stream outputs             +152.6   core reset into ``det_in_tready``
SRAM inputs                       +452.4   kernel write data
SRAM outputs                      +153.1   bank 7 read data into ``read_q_larger``
ring and link                     +670.5   reset crossings (bounded at one core period)
================================= ======== ================================================================
