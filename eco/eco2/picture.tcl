# Picture of the ECO's layout, placed cells only, with the spares that the ECO uses marked

source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def build/eco2/final/gse.def
set block [ord::get_db_block]
set units [$block getDefUnits]
set die [$block getDieArea]
set resolution 0.2

# The report lists every used spare under its heading.
set report [split [read [open build/eco2/final/eco_report.txt]] "\n"]
set start [expr {[lsearch -exact $report "spares used:"] + 1}]

# Marks in pixels of the picture, drawn over it afterwards, since highlights are not drawn
# into a saved picture without a display.
set marks [open build/eco2/final/marks.txt w]
set height [expr {double([$die yMax] - [$die yMin]) / $units / $resolution}]
foreach line [lrange $report $start end] {
  if {$line eq ""} break
  set box [[$block findInst [lindex $line 0]] getBBox]
  set x [expr {double([$box xMin] + [$box xMax]) / 2 / $units / $resolution}]
  set y [expr {$height - double([$box yMin] + [$box yMax]) / 2 / $units / $resolution}]
  puts $marks [format "circle %.0f,%.0f %.0f,%.0f" $x $y [expr {$x + 12}] $y]
}
close $marks

set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $units}}]
save_image -area $area -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} build/eco2/final/gse_base.png
