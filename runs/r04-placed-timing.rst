Placed timing at the slow corner (r02 to r04)
=============================================

The first placement of the whole design (r02) missed the 1.25 ns core clock by
81.8 ps at SS with 5% OCV, the 7% aging derate and 40 ps of setup uncertainty.
The target for placed timing is a miss of at most 5% of the period (62 ps). Seven endpoints were worse than
25 ps, all of them magnitude registers of the search channels::

    Startpoint: u_engine.u_cube.g_bank[2].u_bank.read_data[127]
    Endpoint:   u_engine.u_search.g_channel[1].u_channel.magnitude[3][15]
      _120943_/CON (FAx1_ASAP7_75t_L)     469.3
      _125504_/CON (FAx1_ASAP7_75t_L)     535.7
      ...                                  (14 full adders in a ripple chain)
      _131695_/Y (XOR2x1_ASAP7_75t_L)    1261.4   data arrival
                                          1179.6   data required
                                           -81.8   slack (VIOLATED)

Synthesis had built the magnitude sum ``30 * hi + 15 * lo`` and the lane
products' final sums as ripple-carry adders, which take about 45 ps a bit at
SS. We changed synthesis to its speed goal (r03). The magnitude paths then met
with room, and synthesis estimated +183 ps before layout for 5.6% more cells
(72,759 against 68,921). At placement, however, the worst path moved to the
kernel tap selection of the subtract engine, where a register drives a long,
slew-buffered net across the centre (r03, -114.0 ps)::

    Startpoint: u_engine.u_subtract.arrive_word[0]
    Endpoint:   u_engine.u_subtract.range_tap_i[4]
      9 buffers added for slew on one net, 56 ps each
                                           -114.0   slack (VIOLATED)

These buffers come from the electrical repair, which sizes for the 75 ps
transition limit and does not look at slack. We added a setup repair pass on
the placed wires after detailed placement (r04), which resized and moved the
buffering of such nets. It met every path.

====================================== ========== ========== ==========
Figure                                 r02        r03        r04
====================================== ========== ========== ==========
worst setup slack (ps)                 -81.8      -114.0     +54.9
total negative slack (ps)              -845.6     -1,368.2   0
synthesized cells                      68,921     72,759     72,759
utilization after placement            59.3%      59.4%      60.0%
SLVT share of standard cells           8%         not taken  5.1%
====================================== ========== ========== ==========

Not checked at this stage: hold (there is no clock tree, and hold repair comes
after it), routed parasitics, and the fast corner. The placement still leaves a
few slew violations (7 pins up to 127 ps in r02), which the repair after the
clock tree must clear. The scan enable tree that the electrical repair builds
is 52 buffers deep in r04; it works in shift mode at 100 MHz but is no
designed tree yet.
