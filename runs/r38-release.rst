Release 2.0: whole sign-off with the release bars (r38)
=======================================================

Run r38 is ``make signoff`` at commit ``d733ce4`` from a clean clone, with
``build/`` a new empty link under ``/var/cache`` and the lock beside the clone.
Make rebuilt the block from synthesis to GDS, ran every own check (trunk and
clock reports, scan shift of the final netlist, four-state check, hold-cell
count, views and their check), then the sign-off with ``-j 8 --release``::

    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS gse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It took 54 minutes and exited 0. The final DEF, netlist and GDS have the
SHA-256 sums of the layout that r37 recorded (DEF ``a94181e5``, netlist
``bac46ea4``, GDS ``f0b24e26``), and the record check held 18 figures within
2% of the file that r37 wrote. The figures are those of r37. The hand-off views,
``gse_spares.txt`` among them, were built and passed their check (34 arcs
within 2 ps). CI (``.ci/run``) passed 13 of 13 steps on a fresh clone of the
same commit, with an empty HOME, in 1,060 s while r38 shared the machine.
The verdict lines are in ``excerpts/signoff-release-r38.txt``.
