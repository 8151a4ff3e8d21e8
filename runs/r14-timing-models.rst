Hand-off timing models against the routed database (r14)
========================================================

The timing models of the hand-off must carry the Grade 1 derates of their
corner and nothing of the block's own runs: no port budget (500 ps on the tile
streams, 625 ps on the detection and result streams), no BUFx4 driver and no
10 fF load. ``make check-views`` holds each model against ``report_checks`` on
the routed database of r12 (the layout of r08), read with the views'
constraints at the model's corner, so with its derates and without drivers and
loads. At one input and one output of each stream and of the ring the session
sets the budget to 0 against the clock edge at the block's pin, and takes the
clock uncertainty out, since the model leaves that to the chip. It then
compares the setup and hold arcs of the inputs (at zero transition), the
clock-to-output arcs of the outputs (late and early, with no load and with
10 fF) and the clock insertion arcs with the model's tables.

The models as written
---------------------

At commit ``4fe1d7a`` the comparison of the models as the view step first
wrote them failed on every clock arc, at both corners. The setup and hold arcs
agreed to 0.01 ps, so the writer had taken the derates into them and had left
the budgets and drivers out. The clock-to-output and clock insertion arcs were
the underated ones: with the derates taken out of the session,
``tile_out_tdata[0]`` arrived at 536.9 ps (latest) and 506.3 ps (earliest) at
SS, which is what the model held. Some lines of the SS comparison::

    port               clock      arc                timing      model     diff
    tile_in_tdata[0]   core_clk   setup             -117.48    -117.48     0.00
    tile_in_tdata[0]   core_clk   hold               248.92     248.92    -0.00
    tile_out_tdata[0]  core_clk   late               598.83     536.99   -61.84  MISMATCH
    tile_out_tdata[0]  core_clk   early              481.00     505.95    24.94  MISMATCH
    ring_out_data[0]   ring_clk   early              254.35     267.06    12.71  MISMATCH
    core_clk           core_clk   latency_min        308.15     324.37    16.22  MISMATCH
    core_clk           core_clk   latency_max        459.56     412.46   -47.10  MISMATCH
    model check: FAIL, 24 of 34 arcs differ from timing by more than 2.0 ps

Such a model lets the chip read the block's outputs up to 74 ps early and its
clock up to 47 ps early at SS, and its hold figures 25 ps late, which hides
misses on both sides.

The fix
-------

The view session now also records, for every output and for the insertion
delay of each clock, the latest and earliest arrival with the derates and
again after ``unset_timing_derate``. The view step moves each clock-to-output
and insertion table so that its origin (zero clock transition, no load) is the
derated arrival, and scales what the table adds over its origin for clock
transition and load by the cell derate of the corner (1.12 late and 0.95 early
at SS, 1.05 and 0.95 at FF), since a cell adds it. At SS this moved 1,112
clock-to-output tables and 8 insertion tables by up to 123.7 ps, and at FF by
up to 30.1 ps. The setup and hold arcs are left as written.

The result
----------

With the moved models both corners pass. The SS lines of the sample ports::

    port               clock      arc                timing      model     diff
    tile_in_tdata[0]   core_clk   setup             -117.48    -117.48     0.00
    tile_in_tdata[0]   core_clk   hold               248.92     248.92    -0.00
    det_in_tdata[0]    core_clk   setup             -110.40    -110.40    -0.00
    ring_in_data[0]    ring_clk   setup               48.73      48.73    -0.00
    tile_out_tdata[0]  core_clk   late               598.83     598.98     0.15
    tile_out_tdata[0]  core_clk   early              481.00     480.65    -0.36
    res_out_tdata[0]   core_clk   early              506.33     505.09    -1.23
    res_out_tdata[0]   core_clk   early 10fF         525.45     524.04    -1.42
    ring_out_data[0]   ring_clk   late               317.94     317.40    -0.54
    core_clk           core_clk   latency_max        459.56     459.56    -0.00
    model check: pass, 34 arcs within 2.0 ps of timing on the routed database

=============================== ============= ============= ==========================
Arcs (34 a corner)              SS, largest   FF, largest   Model as first written, SS
                                difference    difference
=============================== ============= ============= ==========================
setup and hold, 5 inputs        0.01 ps       0.01 ps       0.01 ps
clock to output, no load        1.23 ps       0.58 ps       74.4 ps
clock to output, 10 fF          1.42 ps       0.47 ps       76.2 ps
clock insertion, 2 clocks       0.01 ps       0.01 ps       47.1 ps
=============================== ============= ============= ==========================

The differences left on the output arcs come from the tables' own
interpolation between load points (0.18, 11.5 and 46 fF at the low end), which
the chip's timing will use as well. A budget in
the model would show as 500 or 625 ps, a driver at the clock pin as that
cell's delay on every arc, and the 10 fF load as 14 to 21 ps (the difference
between the no-load and the 10 fF rows), all far above the 2 ps that the
comparison allows. ``make check-views-faults`` feeds the comparison
the models as first written and a model with the 500 ps budget in the setup
arcs of ``tile_in_tdata[0]``, and it fails on each at both corners.

Not checked: the arcs of ports other than the ten samples, which come from the
same writer and the same step, and the models' power and pin capacitances.
