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
ECO 1 base check                a copy of release 1.1's DEF, GDS and netlist with   ``build/final/gse.v: FAILED``; the fault
                                one space added to the netlist's second line        target prints ``the changed netlist
                                (``make eco1-base-check-fault``)                    failed the base check, as it must``
ECO 1 frozen exceptions         a committed table with one removed cell renamed     ``the frozen exceptions differ from
                                                                                    signoff/gse_eco1_frozen.toml``, exit 2
ECO 1 replay                    16 planted differences in copies of the 1.1 cases   each caught and named by file, line and
                                or of the patched model, made by                    class; ``replay faults: pass, the clean
                                ``tests/cases/replay_faults.py``                    copy passes and all 16 faults are
                                                                                    caught``
ECO 1 DRC windows               the default draw alone on the ECO's layout          ``10 not checked``, exit 1
=============================== =================================================== ==========================================

The hold buffer count and the LEF keep-out step were run on their bad inputs by
hand, on the routed netlist and the abstract of the layout of run r08. The
timing model comparison runs on its bad inputs with ``make
check-views-faults``, which was run on the layout of r12 (run r14).

The flow check's supply and macro items were not run on a faulted input.

The ECO 1 base check, the frozen exceptions and the DRC windows were run on
their bad inputs by hand on the layout of r26b. The replay's fault test runs in
CI.
