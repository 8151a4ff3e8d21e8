# Picture of the ECO's design, placed cells only, with the cells that the ECO added marked

source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def build/eco1/final/gse.def
set block [ord::get_db_block]
set units [$block getDefUnits]
set die [$block getDieArea]
set resolution 0.2

# The report lists every added cell under its heading.
set report [split [read [open build/eco1/final/eco_report.txt]] "\n"]
set start [expr {[lsearch -exact $report "cells added:"] + 1}]

# Marks in pixels of the picture, drawn over it afterwards, since highlights are not drawn
# into a saved picture without a display.
set marks [open build/eco1/final/marks.txt w]
set height [expr {double([$die yMax] - [$die yMin]) / $units / $resolution}]
foreach line [lrange $report $start end] {
  if {$line eq ""} break
  set box [[$block findInst [string trim $line]] getBBox]
  set x [expr {double([$box xMin] + [$box xMax]) / 2 / $units / $resolution}]
  set y [expr {$height - double([$box yMin] + [$box yMax]) / 2 / $units / $resolution}]
  puts $marks [format "rectangle %.0f,%.0f %.0f,%.0f" [expr {$x - 1}] [expr {$y - 1}] [expr {$x + 1}] [expr {$y + 1}]]
}
close $marks

set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $units}}]
save_image -area $area -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} build/eco1/final/gse_base.png
