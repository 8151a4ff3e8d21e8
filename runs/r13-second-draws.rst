Outline goal and second draws of the sampled checks (r13)
=========================================================

The sign-off of r12 rests on one draw of 30 + 20 mutants and on the DRC deck
over 96 of the die's 480 windows. Run r13 drew both twice more with
``--seed 2`` and ``--seed 3``, each with its own output folder, on the layout
of r12 at commit ``7657e3a``. That commit also copies the limits with the
frozen outline as a goal (a die of at most 45,610 um2), and the same run
checked it. The verdict lines are in ``excerpts/signoff-draws-r13.txt``.

Outline goal
------------

A first ``--only placement,goals`` failed the goals check with an error,
because the limits hold a second goal on the bench's tile time, which only the
bench check measures. ``--only placement,bench,goals`` then passed::

    PASS  goals        2 of 2 items passed, 0 s
    figures: bench_tile_cycles=30959 bench_cycles=75648 die_area_um2=45602 core_area_um2=43768 cell_area_um2=13623

DRC
---

================ ========== ======= ============================ =========
Draw             Windows    Judged  Markers in the rules that    Time
                            markers stock blocks break too
================ ========== ======= ============================ =========
default (r12)    96 of 480  0       41,149 in 13 rules           (whole run)
seed 2           96 of 480  0       38,239 in 13 rules           28 min, 4 cores
seed 3           96 of 480  0       38,904 in 15 rules           18 min, 6 cores
================ ========== ======= ============================ =========

Both further draws passed, with the GDS equal to the database in wires, vias,
pins and cells. No judged rule has a marker, so nothing in the flow needed a
fix. The draws may overlap, so the three together cover at most 288 of the
480 windows. The rules that stock blocks break too are not judged by the
sign-off and were not read here.

Mutants
-------

=========== ============= ============= ===================================
Draw        All modules   Control logic Survivors
=========== ============= ============= ===================================
default     30 of 30      17 of 20      3, each changing no port
seed 2      23 of 30      20 of 20      7, all over the modules
            (76.7%, FAIL)
seed 3      26 of 30      17 of 20      4 over the modules, 3 in control
            (86.7%)       (85%)
=========== ============= ============= ===================================

The seed 2 draw failed the check (at least 85% of the 30 must be caught). Its
survivors lie in the magnitude of one search lane, the ghost check's range
sidelobe below zero, the target list's ranking, the detection checker's held
``tlast``, bit 15 of the flagged-detection counter, the core link's
configuration valid bit and the drain's pending flag. Those of seed 3 lie in
the kernel sender, the core link's configuration valid bit again, the core
reset's synchronizer into the ring domain, the target list's stored magnitude
and insertion, the detection deadline and bank 2's select. These are gaps of
the testbench, so the next work was better tests (run r16).
