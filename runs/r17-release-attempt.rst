First release run: the bench had one run too many (r17)
=======================================================

Run r17 was ``make signoff`` with the release bars from a clean clone of commit
``18e9d2a``, with ``build/`` a new empty link under ``/var/cache``. It rebuilt
the block from synthesis to GDS in about 10 minutes, with the same routed DEF,
netlist and GDS as r08 (final DEF ``319b1f76``, GDS ``272fa61e``), and the
project's own scripts and the model comparison passed. The sign-off took 37
minutes and failed one item of one check::

    FAIL  design       13 of 14 items passed, 126 s
            fail bench/runs: 13 runs (at most 12)
    SIGNOFF FAIL gse (not signed off): 28 passed; failed: design; not applicable: frozen, antenna, rebuilt, levels, faults

The sign-off accepts at most 12 bench runs, and the new cases of r16 had
brought the bench to 13. The runs of r16 had not included the design check, so
this showed only here. Every other check passed, among them the goals (2 of
2), the record (17 of 17 figures within 2%) and gate-level simulation of the
13 runs (26 of 26). The verdict lines are in
``excerpts/signoff-release-r17.txt``.

The fix
-------

Commit ``0b12867`` lets a bench run play a second case after both resets at
their minimum length (``+then``), as the reset sweep already did with its
final case, and puts the ``ranking`` and ``flagged`` cases into one run 12
(870,366 core cycles, 4.8 s on the RTL). No case changed. With it the design,
bench, coverage and the three mutant draws were run again (r18, excerpts in
``excerpts/signoff-mutants-r18.txt``):

=========== ============= ============= =====================================
Draw        All modules   Control logic Survivors
=========== ============= ============= =====================================
default     30 of 30      17 of 20      the three of r12
seed 2      30 of 30      20 of 20      none
seed 3      29 of 30      19 of 20      kernel sender's ``delivered``, bank
                                        2's select
=========== ============= ============= =====================================

These are the results of r16 again. The design check passed 14 of 14, the
bench 16 of 16 and coverage 3 of 3 (lines 100%, branches 99.3%), and the 12
runs pass in the four-state simulator with the cycle counts of Verilator.
