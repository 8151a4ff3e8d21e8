Whole sign-off run with the figures recorded (r09)
==================================================

Run r09 is the second whole run of the sign-off command, made with
``make signoff`` and ``--record`` on the routed layout of run r08 (commit
``9cbd3c4``). The layout stages were up to date, so the make call ran the
project's own scripts and then ``signoff run signoff/gse.toml -j 8 --record``.
The row for the record check had been taken out of ``signoff/pending`` first.
The run took 45 minutes. It ended in SIGNOFF FAIL, with 27 checks passed and
one failed, exceptions. The verdict lines are in
``excerpts/signoff-whole-r09.txt``::

    FAIL  exceptions   1 of 3 items passed, 2450 s
        fail reasons: 1 of 20 exceptions have no reason (...): set_false_path at constraints/gse_shift.sdc:71
        fail paths: 6 of 20 exceptions match no path in any mode: set_max_delay at constraints/gse_shift.sdc:69, ...
    SIGNOFF FAIL gse (not signed off): 27 passed; failed: exceptions; not applicable: frozen, antenna, rebuilt, levels, faults, record

The fault was ours. About four minutes into the run we added three lines to
``constraints/gse_shift.sdc`` (the guard that keeps the drivers out of the
hand-off views). The exceptions check took the file's text at the start of the
run, while the timing runs of the shift mode read it later and reported the
exceptions that they matched at line numbers three higher (72, 74, 78, 80, 82,
84). The check therefore found no path for the six shift exceptions at their
old lines, and took the comment above line 71 for another line's. The
functional file got the same three lines a few minutes earlier, also above its
exceptions, yet those passed. We did not find out when the check took its copy
of each file, so that difference is unexplained. We now leave every input of a
run alone until it ends.

We also tried the shift constraints without those six exceptions, with
``--only`` on the same layout. Hold then failed in shift mode at every corner
(106 endpoints, worst -206.5 ps at SS, from
``u_ring.u_kernel_sender.request`` to the first stage of its synchronizer in
the core domain), since the synchronizers' first stages are kept off the
chains and their data inputs stay live in shift. The exceptions stay as they
were, and a run of ``--only exceptions,constrained,sdc --record`` on the
unchanged files passed all three and renewed the exception figures (run r09c,
``excerpts/signoff-exceptions-r09c.txt``)::

    PASS  exceptions   3 of 3 items passed, 1447 s
    PASS  constrained  19 of 19 items passed, 1447 s
    PASS  sdc          23 of 23 items passed, 1448 s
    figures: timed_endpoints=52400 exceptions=14 excepted_endpoints=872 max_delays_ns=1.25

Results
-------

Every other check passed. Timing in both modes at the three corners, with the
Grade 1 derates on the sign-off's own extraction:

=============================== ============= ============= =============
Mode, check                     SS            TT            FF
=============================== ============= ============= =============
func, setup slack               +223.8 ps     +354.9 ps     +399.8 ps
func, hold slack                +14.3 ps      +15.5 ps      +8.6 ps
shift, setup slack              +812.1 ps     +958.9 ps     +1,025.4 ps
shift, hold slack               +14.3 ps      +15.5 ps      +8.6 ps
=============================== ============= ============= =============

The worst setup path at SS runs from ``tile_out_tready`` to
``u_stream.u_drain.busy``, and the worst hold path at FF into the scan input
of a search channel's sample register. The flow's own timing on its
extraction read +190.8 ps of setup at SS for the same layout (r08).

=================================== ==========================================
Figure                              r09
=================================== ==========================================
clock skew, latency (SS)            34.2 ps, 370.9 ps mean at the registers
clock slew (TT)                     17.1 ps, limit 40 ps
port skew                           13.9 ps at most, limit 62.5 ps
static IR drop                      1.67% on VDD (11.7 mV), 1.58% on VSS, each
                                    rail fed over its M9 pins
power, workload at TT               65.0 mW, of which 49.7 mW in the SRAMs
                                    (assumed figures)
placed cells, utilization           112,111, 60.6%
signal wire, vias                   620,779 um, 867,228
router violations, opens, shorts    0, 0, 0
DRC                                 0 judged; 41,149 markers in 13 rules that
                                    stock blocks break too, on 96 of the die's
                                    480 windows
LVS                                 7 of 7 items, by tracing metal to the cells'
                                    pins (no device extraction on ASAP7)
netlist against RTL (rtl check)     11,119 of 12,284 registers proved; 1,165
                                    compare points rest on 20,000 random cycles
gate-level simulation               11 runs on the synthesized and the final
                                    netlist, each from four start states
mutants                             passed; survivors 92, 94 and 105 as in
                                    ``tb/README.rst``
=================================== ==========================================

The figures of this run are in ``runs/signoff.csv``. The record check was
N/A because the run wrote them rather than compared them.

Not checked by this run: the IR drop with real bump positions, the SRAMs'
power beyond the assumed 3 and 1.5 mW, and the DRC windows that the deck did
not draw.
