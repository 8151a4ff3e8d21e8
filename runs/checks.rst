The project's own checks on bad inputs
======================================

Each check that the project writes was run once on an input made to fail it,
to see that it can fail. These runs were made by hand on the placed design of
commit ``d8de582`` (the floorplan faults run in every CI run).

=============================== =================================================== ==========================================
Check                           Bad input                                           What it printed
=============================== =================================================== ==========================================
flow check, constraints         a copy of the functional SDC naming a port          ``check_flow func FAIL constraints: 2
                                ``det_in_tkeep`` that the block lacks               names match nothing``
flow check, endpoints and ports a copy of the functional SDC without the input      ``FAIL endpoints: ... 128 unconstrained
                                delays of the tile stream                           endpoints`` and ``FAIL ports: 147 ports
                                                                                    with neither delay nor bound``
floorplan check                 five faulted copies of the placed DEF (a cell in    each one fails its item; the fault test
                                the keep-out, a flipped bank, a pin on the wrong    prints ``5 passed, 0 failed``
                                side, a broken chain, a strap in the keep-out),
                                made by ``tests/cases/floorplan_faults.py``
four-state testbench runner     every run with a watchdog budget of 2,000 cycles    ``four-state: 0 of 11 runs passed``,
                                                                                    exit 1
hold buffer count               a hold buffer prefix that no instance has           ``hold cells: no instance named
                                                                                    nosuchN``, exit 1
keep-out in the LEF abstract    the abstract of the r08 layout with the M3          ``M3 is obstructed by (0.0, 0.0,
                                obstruction cut to half the height, and with the    233.928, 100.0), not by the whole
                                M5 obstruction taken out                            outline`` and ``no whole-outline
                                                                                    obstruction on M5``, exit 1 each
timing model comparison         the models as first written, with underated clock   ``model check: FAIL, 24 of 34 arcs
                                arcs, and a model with 500 ps added to the setup    differ`` on the first at SS; the second
                                arcs of ``tile_in_tdata[0]``, at both corners, made fails on its setup row; ``model faults:
                                by ``tests/cases/model_faults.py``                  pass, every fault caught``
=============================== =================================================== ==========================================

The hold buffer count and the LEF keep-out step were run on their bad inputs by
hand, on the routed netlist and the abstract of the layout of run r08. The
timing model comparison runs on its bad inputs with ``make
check-views-faults``, which was run on the layout of r12 (run r14).

The flow check's supply and macro items were not run on a faulted input.
