Whole sign-off of gse_b4 with the figures recorded (r45)
========================================================

Run r45 is the layout of commit ``abe2fb7`` (``make b4-gds``: DEF ``e6565997``, netlist
``d5039b3c``, GDS ``ac92bd20``, 2 minutes 17 seconds at 8 threads) and a whole sign-off of it with
``--record``, which wrote gse_b4's rows of ``runs/signoff.csv``::

    PASS  electrical   13 of 13 items passed, 544 s
    PASS  slack        42 of 42 items passed, 547 s
    PASS  sdc          23 of 23 items passed, 1367 s
    PASS  ir           2 of 2 items passed, 1476 s
    PASS  drc          3 of 3 items passed, 2011 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS gse_b4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Between r44 and r45 four things changed, each from a failure of r44:

* The clock trunk. The cts stage took the trunk's x from a variable that the scan_en tree had
  overwritten with scan_en's pin location, so r44's root, repeater and gap buffers stood at the
  east edge, and its west branch ran across the die. The trunk now runs down the channel at x 99.3
  to 99.5 um, and the root and west branch slews that failed ``electrical`` (93.7 and 82.2 ps) are
  gone.
* The constraints read the derivative's Grade 1 setup (``GRADE1_SETUP``), so the wide banks take
  the 10% derate of a typical-only macro, and ``sdc`` passes.
* The setup repair after placement leaves buffering out. Placed cells fell from 91,097 to 79,972.
* The grid has an M7 pair over each bank column and one on each side of the trunk, derived from the
  drop map of r44 at 6 mW a wide bank.

========================================== ============== ==============
Figure                                     r44            r45
========================================== ============== ==============
setup at SS, functional mode               +53.0 ps       +54.0 ps
hold at SS and FF, both modes              +16.8, +7.8 ps +16.5, +6.9 ps
scan shift setup at SS                     +671.3 ps      +855.4 ps
placed cells                               91,097         79,972
static drop, VDD                           1.48%          1.01%
standard-cell power at TT, workload        15.10 mW       14.40 mW
clock transition (sign-off's report)                      25.4 ps
electrical, sdc, goals                     fail           pass
========================================== ============== ==============

The sign-off's bench ran with the model of fakeram7_256x256 that stopped on an unknown access,
and its gate-level simulation with the model of ``abb8a22``, which makes every word unknown
instead. The change came during the run, after the scan shift of the netlist had stopped on the
first model. Both models pass the bench.

The project's own checks on the same layout (``make b4-checks``) passed the trunk report, the clock
transition (own report), the scan shift of 17 chains once the model was changed, the four-state
check, 1,391 hold cells, the views, the flow check, the floorplan check (SLVT 9.7% of the placed
cells) and equivalence. The views check failed at SS on ``res_out_tdata[0]``, 2.74 to 2.97 ps
early against the routed timing (2 ps allowed). The model's output pins carry a capacitance, the
wire between the port's driver and the pin (1.86 fF on ``res_out_tdata[0]``, whose buffer stands
10 um from its pin beside the target list), and a timing tool adds it to the load it reads the
tables at. The check read the tables at the external load alone. With the pin's capacitance added,
as a timing tool does, all 34 arcs of gse_b4 agree within 0.6 ps at SS. A trial that moved the
result pins off the macros' spans instead (r46, not kept) brought ``res_out_tdata[0]`` within
0.4 ps but left ``tile_in_tready`` 2.15 ps early, and it moved a spare flop into a hold strip
until the groups kept 2 um from the strips.

The verdict lines are in ``excerpts/signoff-b4-record-r45.txt``.

Run r45c timed the same layout at 1250 ps for the 800 MHz grade (``make b4-signoff-800``, its own
output folder): setup +237.4 ps at SS and hold +6.9 ps, slack 42 of 42 items
(``excerpts/signoff-b4-800-r45c.txt``).
