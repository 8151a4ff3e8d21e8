Whole sign-off from a clean rebuild: SIGNOFF PASS (r12)
=======================================================

Run r12 is ``make signoff`` at commit ``d67e7e1``. The stages' inputs had
changed since r08 (see r11), so make rebuilt the design from synthesis to GDS,
ran the project's own scripts and the hand-off views, and then the whole
sign-off run without ``--record``. No file of the project was touched while it
ran. It took 56 minutes, 41 of them in the sign-off command, and it ended::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS gse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The verdict lines are in ``excerpts/signoff-whole-r12.txt``. The routed DEF,
netlist, SPEF at both corners and GDS are equal to those of r11, so the
layout is still that of r08, and the sign-off's figures equal those recorded
by r09 (the record check compares 17 of them within 2%).

The project's own scripts passed in the same make call:

================================= ================================================
Script                            Result
================================= ================================================
trunk report                      0 segments below M6 over 3 um; 98.8% of the
                                  core trunk and 98.2% of the ring trunk on M6
                                  and M7
clock report, SS and FF           skew 36.5 ps and 32.3 ps, largest clock slew
                                  30.6 ps and 24.7 ps (limit 40 ps)
scan shift, final netlist         17 of 17 chains, 12,278 flops, none off a chain
four-state check                  no control output unknown after reset
hold buffers by pin               8,980: 3,987 SRAM inputs, 3,297 scan inputs,
                                  1,125 flop data inputs, 289 output ports,
                                  282 other logic
================================= ================================================

What the pass rests on, as the run's notes say: the SRAMs have typical views
only, so their paths and power are estimates; the DRC deck ran on 96 of the
die's 480 windows and left 41,149 markers in 13 rules that stock blocks break
too unjudged; LVS traced the GDS's metal to the cells' pins, since ASAP7 has
no device extraction here; the netlist check proved 11,119 of 12,284
registers' next states and checked the remaining 1,165 compare points over
20,000 random cycles; and the IR drop fed each rail over its M9 pins with
ideal supplies.
