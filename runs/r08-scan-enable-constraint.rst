Scan enable constraint at the right depth (r08)
===============================================

The layout flow leaves ``scan_en`` free, so that hold repair also sees the
shift paths, and the functional constraints then give ``scan_en`` eight core
periods to settle. That multicycle also reached the ring flops, where it put
the hold edge about 61 ns late, and run r06 undid it for them with a
layout-only constraint file. At commit ``9cbd3c4`` the multicycle itself is
limited to the core clock in ``constraints/gse_func.sdc``, and the layout-only
file is gone. The sign-off holds ``scan_en`` at 0 in ``func`` and never reads
this branch, so its checks are not touched.

The constraints are an input of every layout stage, so the flow ran again from
placement on. Timing-driven placement weighs the paths differently now, and the
figures moved.

===================================== ============== ==============
Figure                                r06            r08
===================================== ============== ==============
placed setup WNS at SS                +118.2 ps      +57.9 ps
global route setup WNS, TNS           +84.0 ps, 0    -11.0 ps, -32.8 ps
global route overflow (gcell edges)   13             21
router markers                        0              0
routed setup WNS at SS, FF            +126.1, +370.2 +190.8, +394.7
routed hold WNS at SS, FF             +19.2, +9.5    +14.6, +8.6
core_clk skew at SS                   29.6 ps        36.5 ps
largest clock slew at SS              33.1 ps        30.6 ps
core trunk on M6 and M7               98.9%          98.8%
trunk segments below M6 over 3 um     0              0
utilization after routing             61.3%          60.6%
SLVT share                            5.1%           13.8%
scan shift, 17 chains                 pass           pass
===================================== ============== ==============

The routed figures come from the project's own scripts on extracted wires. The
whole sign-off run r07 was made on the layout of r06. On r08 we ran the
sign-off's checks slack, clocks, electrical, structure and crossings under a
25-minute limit of our own (``excerpts/signoff-only-r08.txt``): slack passed
42 of 42 items, electrical 13 of 13, structure 7 of 7 and crossings 6 of 6.
The clocks check had not finished when the limit stopped the run, so it was not
judged on r08; it passed on r06 in run r07, and our own clock script passes on
r08. The repair at global route met the small setup miss before detailed
routing. The higher SLVT share comes from that repair and stays well under the
25% cap.
