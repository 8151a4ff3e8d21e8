Whole sign-off of ECO 1 with --record (r28)
===========================================

Run r28 is one whole run of ``signoff run signoff/gse_eco1.toml -j 6
--record`` on the layout of r26b (DEF d4502bab, GDS 58224b7e) at commit
``3734910``, with the test patch, the replayed 1.1 cases and the new cases in
place. It ended in SIGNOFF PASS (29 passed; antenna, rebuilt, levels, faults
and record not applicable) in 54 minutes, and it wrote the 16 figures of
``gse_eco1`` into ``runs/signoff.csv``. The verdict lines are in
``excerpts/signoff-record-r28.txt``::

    PASS  frozen       7 of 7 items passed, 424 s
            note: placement: frozen.except allows 293 changes
            note: clock_tree: frozen.except allows 1 changes
    PASS  equiv        6 of 6 items passed, 450 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS gse_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=============================== ================== ================ =================
Figure                          Goal               Release 1.1 (r24) ECO 1 (r28)
=============================== ================== ================ =================
cells_moved                     at most 0                           0
cells_added                     at most 1,500                       977
cells removed, resized                                              293, 0
nets rerouted (sign-off)                                            1,868
placed_cells                    at most 90,000     77,671           78,355
setup at SS (func)              at least +25 ps    +123.2 ps        +123.2 ps
setup at FF, hold at SS and FF                     +373.9, +15.2,   +373.6, +15.2,
                                                   +8.6 ps          +8.6 ps
scan shift setup at SS                             +858.3 ps        +858.3 ps
standard-cell power, TT         recorded           13.32 mW         13.33 mW
static drop, VDD and VSS        at most 3%         2.61%, 2.59%     2.61%, 2.59%
clock skew, port skew                              72.6, 23.7 ps    72.6, 23.7 ps
mutants, all and control                           100%, 85%        100%, 85%
=============================== ================== ================ =================

The mutant draw's three control survivors are those of release 1.1
(``request_enable`` of banks 7 and 2, ``stage_active``), none in the two
changed modules. The hold-buffer goal is held by the project's script in
``make eco1-checks``: 2,281 against at most 3,000 (r26b).

Tests of the changed modules
----------------------------

Coverage in this run is that of the whole RTL: lines 100% (1,069 of 1,069) and
branches 99.3% (452 of 455), the three open branches lying outside the two
changed modules. The default mutant draw put no mutant on a changed line, so
while the test patch was written two more checks were made in a scratch folder,
outside the repository. Twenty-five mutants of the changed lines, made by hand
(the new mode bit, the offsets 21 and 43, the offset subtraction, the compares
of ``NTX`` 2 and 4 in their new form and the ``ID`` constant), were all caught,
those of the +43 image only by the new cases. Draws of the sign-off's mutants
confined to the ghost checker, the ring node, the top and the stream unit (the
default and seeds 1 to 3, on a copy of the configuration) left survivors
around the TDM compares and the list entries, and the test patch gained cases
for each. What still survives there is release 1.1's logic that no output can
show (clock gate enables stuck open, stage C loaded every cycle, the check
ending a cycle early), a reset of the checker's idle flops that only a random
start state shows, one scan and one stream-unit mutant, and two ring-side
timing windows that the model refuses to predict. Neither the hand-made mutants
nor the confined configuration is committed, so these figures cannot be
repeated from the repository.
