The derivative's function: released testbench, mutants and the cube unit bench (r43)
====================================================================================

Run r43 put the released 2.1 testbench, unchanged, on the derivative ``gse_b4`` at commit
``3e730e3``, whose file list (``designs/gse_b4.json``, from ``b4/files.py``) puts the six modules
of ``b4/rtl/`` ahead of the 2.1 sources and leaves out the narrow bank's wrapper. The simulator's
file record of the bench build lists ``sim/fakeram7_256x256.sv`` and the two small macros' models,
and no fakeram_256x128, so the bench elaborated the derivative and not release 2.0::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 5 s
    PASS  bench        16 of 16 items passed, 38 s
    PASS  coverage     3 of 3 items passed, 50 s
    PASS  mutants      2 of 2 items passed, 378 s
    figures: bench_tile_cycles=31531 bench_cycles=79106 bench_slot_results_after_drain=69 bench_slot_growth=69

All 12 runs pass, the reset sweep and the malformed and deadline runs among them, and the workload
tile takes 31,531 cycles against 30,959 in release 2.1. The sign-off's bench builds without the
simulator's assertion switch, so ``make b4-benches`` runs the same 12 runs with the RTL
assertions on (12 of 12 pass, among them the turnaround bound and the bank collision check) and
the walk measurement: the first write at edge 19 and ``P`` of 8 at ranges 0, 1, 3 and 127, and 399,
415, 431 and 451 cycles an iteration for aligned and unaligned windows with even and odd first rows.

The mutant draw caught 30 of 30 in all and 17 of 20 in control logic. Two survivors lay in the
derivative's units:

======== ========================================================== ===============================
Mutant   Change                                                     Cube unit bench
======== ========================================================== ===============================
93       the walk's ``stage_active`` stages stuck at 1, so the       the subtract gate open at the
         subtract engine's clock gate stays open after the walk      last search read fails it
97       a bank's ``request_enable`` set by the reset, so the bank   a bank enabled during a reset
         is enabled while the reset is held                          fails it
======== ========================================================== ===============================

The released testbench saw neither at the ports: the walk's writes are qualified by
``stage_valid``, and a bank read during a reset is never used. Both break a rule of the
specification (the engine's gate is open only during the walk, and no bank is enabled in a
reset), and the unit bench now checks both. ``make b4-unit-bench-fault`` plants each of them, and
four faults of the row buffer and the walk, in a copy of the derivative's sources, and each makes
the bench fail::

    cube unit bench with fault bank-enabled-in-reset (a bank is enabled while the reset is held): FAIL as it must
    cube unit bench with fault walk-stages-held (the walk's stages stay active after the walk, and its clock gate stays open): FAIL as it must

The third survivor, 111, lies in the ghost checker of release 2.1 (``store_beat`` stuck at 1 in
the store's write enable). It is not a unit of the derivative, and the locked testbench cannot take
a new check. Reading the RTL, the store's enable is unchanged, so the mutant turns every read of
the detection store into a write of whatever the write data register holds, at the address read.
The store reads first, so each such read still returns the stored record. The ghost check writes
every detection it reads back with its flags five cycles later, and the results sender issues the
read of each record once, only when its buffer has room, after the check and before the next tile
overwrites the store. No corrupted word is
therefore read again, which is why no port shows the mutant. This is an argument from the RTL, not
a proof, and it stays an open item of the released testbench.

The cube unit bench (``make b4-unit-bench``) runs release 2.0's engine and the derivative's on the
same seeded script: two kernel sets, 14 tiles, 9 loops with 318 targets, peaks at ranges 0 to 9 and
118 to 127 across the Doppler wrap, aligned and not, ties, short tiles of 1,000, 1,010, 17 and 1
beats over full ones, and a reset before a drain. Every cube image after the load and after each
iteration, every target and every drained beat are equal, and release 2.0 equals the model. It takes
6 seconds. The loops of the derivative take 27,487 cycles for 64 iterations on noise against
26,947 for release 2.0. The sign-off's verdict lines are in ``excerpts/signoff-b4-function-r43.txt``.
