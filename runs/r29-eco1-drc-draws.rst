DRC draws over the patch of ECO 1 (r29)
=======================================

The DRC deck checks 96 of the die's 480 windows in a draw, so a few draws need
not look at the cells that the ECO added. Run r29 drew the deck on the final
layout of ECO 1 (DEF d4502bab, GDS 58224b7e, commit ``95a0953`` and later) with
``signoff run signoff/gse_eco1.toml --only drc``, each draw into its own
folder, and ``eco/eco1/drc_windows.py`` read which windows each draw had
checked. It takes a window from the extent of its via layers, which the deck
clips to the window, and the windows follow from the die cut into 24 by 20
equal squares of 9.598 um. Of the 45,198 stock markers of the default draw, 49
fell outside the windows so found, all at window edges.

The 977 added cells lie in 19 windows, 18 of them in the east region around the
ghost checker and 4 near the ring node at the north edge. After the default
draw and seeds 2 and 3, 17 of them had been checked. Seeds 4 to 11 were then
started, their window lists read as soon as they were written, and seeds 4 and 8
were kept because they covered the last two windows. The others were stopped
before they had checked anything.

========= ============== ======= ============================== ==========
Draw      Patch windows  Judged  Markers in the rules that      Time
          checked        markers stock blocks break too
========= ============== ======= ============================== ==========
default   9 of 19        0       45,198 in 16 rules             27 min, 4 cores
seed 2    9 of 19        0       43,049 in 16 rules             27 min, 4 cores
seed 3    11 of 19       0       43,950 in 16 rules             29 min, 4 cores
seed 4    7 of 19        0       44,203 in 16 rules             52 min, 2 cores
seed 8    7 of 19        0       44,081 in 15 rules             37 min, 3 cores
all five  19 of 19
========= ============== ======= ============================== ==========

Every draw passed, with the GDS equal to the database in wires, vias, pins and
cells. The windows and the draws that checked each are in
``excerpts/drc-windows-r29.txt``, and the verdict lines in
``excerpts/signoff-drc-draws-r29.txt``. The five draws may overlap, so together
they cover at most 480 windows, and the part of the die away from the patch was
not counted here. The rules that stock blocks break too are not judged and
were not read.
