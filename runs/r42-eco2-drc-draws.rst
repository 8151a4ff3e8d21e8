DRC draws over the patch of ECO 2 (r42)
=======================================

The DRC deck checks 92 of the die's 460 windows in a draw, and neither r40 nor r41 showed that
any draw had looked at the windows of ECO 2's patch, where every changed wire of release 2.1 lies.
Run r42 drew the deck on the ECO 2 layout (DEF ``c180c908``, GDS ``cdc72b00``, as released) with
``signoff run signoff/gse_eco2.toml --only drc``, each draw in its own output folder, and
``eco/eco2/drc_windows.py`` read which windows each draw had checked. The script takes the patch
from the stage report: the 17 used spares, with their boxes from the DEF, and the wires of the 39
rerouted nets in both the released and the ECO layout, so that a window where a wire was removed
counts too. It finds a window from the extent of the via layers in the window's GDS, which the deck
clips to the window, on a grid of the die cut into 23 by 20 equal windows of 9.974 by 9.558 um.

The patch touches 17 windows. The default draw and seeds 2 and 3 checked 15 of them. The draws are
not spread evenly: over 12 draws, the windows over the macros and along the east edge came up
rarely, and window (21, 2), which holds spare group 75 beside the target list, came up in none.
Seeds 4 to 30 were started and their window lists read as soon as they were cut. Seed 7 checked
window (18, 8) and seed 28 window (21, 2), so those two were kept and the rest were stopped.

========= ============== ======= ============================== ==========
Draw      Patch windows  Judged  Markers in the rules that      Time
          checked        markers stock blocks break too
========= ============== ======= ============================== ==========
default   6 of 17        0       49,633 in 16 rules             33 min
seed 2    8 of 17        0       49,264 in 16 rules             33 min
seed 3    8 of 17        0       48,483 in 16 rules             32 min
seed 7    4 of 17        0       52,138 in 14 rules             61 min, 1 core
seed 28   6 of 17        0       48,878 in 16 rules             59 min, 1 core
all five  17 of 17
========= ============== ======= ============================== ==========

Every draw passed, so no marker of a judged rule lies in any window of the patch, and release 2.1
needs no fix. With the default draw alone the script failed, as it must (``17 windows hold the
patch, 15 of them checked, 2 not checked``, exit 1), and with all five it passed::

    drc windows: 17 windows hold the patch, 17 of them checked, 0 not checked

The windows and the draws that checked each are in ``excerpts/drc-windows-r42.txt``, and the
verdict lines in ``excerpts/signoff-drc-draws-r42.txt``. ``make eco2-drc-draws`` runs these five
draws again and then the script. The draws may overlap, and the part of the die away from the
patch was not counted here. The rules that stock blocks break too are not judged and were not read.

The stage report of ECO 2 lists its moved pins once. The excerpt of r40b had the list twice, an
error of the excerpt, which is mended.
