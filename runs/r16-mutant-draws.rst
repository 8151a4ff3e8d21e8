Mutant draws after the new tests (r16)
======================================

The two further mutant draws of r13 left 14 survivors, and the draw with seed 2
failed the check with 23 of 30 caught over all modules. Each survivor was
built by hand in a copy of the RTL and run through the bench. Every one that
changes a port got a test that fails on it:

=================================== ====================== ==================================
Survivor                            Caught by              First error the bench printed
=================================== ====================== ==================================
seed 2: magnitude bit 3, one lane   run 12 (ranking)       results header with 31 targets,
                                                           32 expected
seed 2: range sidelobe below 0      run 12                 results line 156, FLAGGED 0x2f
                                                           for 0x2e
seed 2: target list, ranking bit 4  run 12                 results line 42
seed 2: checker's held ``tlast``    run 12                 header error bits 0x10, 0x00
                                                           expected
seed 2: bit 15 of FLAGGED           run 13 (flagged)       FLAGGED 0x0000 for 0x8000
seed 2: configuration valid bit     run 10 (reset sweep)   probe tile and results wrong after
                                                           a threshold written in reset
seed 2: drain's pending flag        rate check, 9 runs     no ``tile_out`` beat after beat 4
seed 3: configuration valid bit     run 10                 as above
seed 3: core reset into the ring    run 10                 as above
seed 3: stored magnitude bit 8      run 12                 results lines 112 and 113
seed 3: target list insertion       run 12                 results line 59
seed 3: detection deadline          run 12                 tile 0x0305 reported with its
                                                           detections missing
=================================== ====================== ==================================

Run 12 (``ranking``) puts peaks exactly at the threshold in every bank and
lane, lets later targets overtake or tie earlier ones among the 16 strongest,
places low sidelobe images that would wrap in range, holds a header-only
packet until its tile, and ends a detection packet early in the drain. Run 13
(``flagged``) plays one tile with 256 detections on its images 128 times, so
that the count of flagged detections passes 32,767, which is the only way to
reach bit 15. The bench now also requires ``tile_out`` to carry a beat in
every cycle of a packet while ``tready`` is high, and the reset sweep ends with
a threshold written inside a long core reset, which the probe tile after the
release must use. The two survivors left, bank 2's select and the kernel
sender's ``delivered``, have their reasons in the testbench README. The second
of them changes a port only in a race that the specification allows either
way, and stays listed as a survivor.

At commit ``36ceace`` the three draws then gave (excerpts in
``excerpts/signoff-mutants-r16.txt``):

=========== ============= ============= =====================================
Draw        All modules   Control logic Survivors
=========== ============= ============= =====================================
default     30 of 30      17 of 20      the three of r12
seed 2      30 of 30      20 of 20      none
seed 3      29 of 30      19 of 20      kernel sender's ``delivered``, bank
                                        2's select
=========== ============= ============= =====================================

Bench and coverage passed in the same run (17 of 17 items, lines 100%,
branches 99.3%), with the tile time unchanged at 30,959 cycles. The 13 runs
take 10.0 s in the simulator on the RTL, against 9.8 s for 11 runs before;
run 13 alone takes about 3 s for its 624,863 core cycles. All 13 runs also
pass in the four-state simulator with the same cycle counts, and
``--only gatesim`` on the synthesized and final netlists of r12 passed 26 of
26 items, with run 13 taking 28 to 44 s a start at gate level.

The design check, which was not part of these runs, allows at most 12 bench
runs. The first release run (r17) failed on it, and runs 12 and 13 became one
run with two cases (r18).
