First synthesis and the number of lanes (r01, r05)
==================================================

The plan set the subtract engine's ``LANES`` (2, 4 or 6) once the first
synthesis of the whole design had counted the cells, to come nearest about
50,000 placed instances. We synthesized the full design at 4 lanes, and then
again at 2 once the engine supported it. Cells by unit come from a second run
of each that keeps every module, which makes about 10% more cells than the flat
netlist that the flow uses, so the shares count and not the sums.

============================= ============ ============ ===================================
Unit                          4 lanes      2 lanes      Main parts
============================= ============ ============ ===================================
engine                        61,351       52,825
  search                      24,128       23,972       4 channels of 5,100 (magnitudes,
                                                        tree with neighbours)
  subtract engine             25,226       16,738       lanes 4 x 4,139 or 2 x 4,008,
                                                        tap registers, walk control
  cube buffer                 10,564       10,672       8 banks' registers, 1,200 each
  sequencer                   1,154        1,178
  kernel memory control       244          240
stream unit                   16,579       16,568       ghost check 6,413, drain 3,616
                                                        (skid buffer 3,237), targets 2,881
ring node                     1,324        1,338
core link                     841          841
hierarchical total            80,142       71,638
flat netlist (the flow's)     72,759       65,429
registers                     12,853       12,282
standard-cell area            9,900 um2    8,908 um2
============================= ============ ============ ===================================

Both counts are far above the plan's estimate of 45,000 synthesized cells. The
search carries each candidate's four neighbour magnitudes, its position and its
sample through the comparator tree, which the plan's estimate did not count,
and each lane's complex multipliers are split into registered byte products to
meet the clock. We did not cut function or pad to move the count, and we
corrected the estimate in the specification instead.

At 2 lanes the design has 7,330 fewer cells (10%), almost all of it in the two
lanes removed, since the tap registers and walk control stay. The workload run
of the testbench gives 30,959 cycles a worst-case tile at 2 lanes, against
26,207 at 4 and the limit of 39,062, so 2 lanes keep a 21% margin. The
turnaround grows from 16 to 17 edges, against the bound of 20. We therefore set
``LANES = 2``, which comes nearer the planned size. Six lanes would add area
and are not built.

The placement of the 2-lane design (r05, commit ``d8de582``) has 103,591
standard cells besides 7,812 taps, against 115,220 at 4 lanes (r04). Placement
adds about 60% to the synthesized count, mostly inverters and buffers from the
timing-driven electrical repair, which meets the 75 ps transition limit of the
Grade 1 setup.

================================== ============ ============
Figure                             r04, 4 lanes r05, 2 lanes
================================== ============ ============
synthesized cells                  72,759       65,429
placed standard cells              115,220      103,591
die, um                            239.112 x    233.928 x
                                   199.260      194.940
utilization after placement        60.0%        58.9%
placed setup WNS at SS, ps         +54.9        +118.2
workload tile, cycles              26,207       30,959
================================== ============ ============

Not measured yet: the cell counts after the clock tree and hold repair, which
the plan expects to add 1,300 to 4,000 hold cells at the macro inputs.
