Buffers from the timing-driven placer (r10)
===========================================

The routed design of r08 has 112,122 standard cells against 65,429 from
synthesis, and 35,614 of them are buffers and inverters named by the
placement's repairs. The placement log shows where most of them come from.
The timing-driven global placement runs the electrical repair twice on its own
half-spread cells and keeps what it added::

    [INFO GPL-0107] Timing-driven: repair_design delta area: 2439.963 um^2 (+24.43%)
    [INFO GPL-0107] Timing-driven: repair_design delta area: 156.720 um^2 (+1.26%)

The first pass runs at a density overflow of about 0.4, when the wires are
still longer than they will be, so we suspected that it bought buffers that a
repair on the final placement would not need. Run r10 placed the same floorplan
with the placer told to drop its own repairs (``-keep_resize_below_overflow 0``),
and left the electrical and setup repairs after placement to do all the
buffering.

============================================== ============ ============
Figure, placement at SS                        r08          r10
============================================== ============ ============
electrical repair after placement, buffers     2,404        15,952
setup repair, buffers inserted and removed     7,750, 5,196 23,205, 3,673
cells named by the repairs in the placed DEF   41,901       35,929
components in the placed DEF, taps included    111,467      109,252
utilization after placement                    59.0%        59.0%
setup WNS                                      +57.9 ps     +71.4 ps
============================================== ============ ============

The repairs after placement put back nearly all of what the placer had kept.
The count fell by 2,215 components (2%) and the utilization did not move, so
the buffers are needed for the 75 ps transition limit and the 1.25 ns period
and are not an artefact of the early pass. The slack gain of 13.5 ps at
placement is not worth a new layout, since the routed setup slack of r08 is
+190.8 ps. We kept the placer as it was, and the flow was not run past
placement for r10.

Not measured: hold buffers, routing and the routed slack of r10's placement.
The r10 database was overwritten by the following run (r11).
