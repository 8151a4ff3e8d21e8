# Final checks and views of gse

source flow/settings.tcl
set_thread_count $thread_count
file mkdir build/final

# Design
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_db build/eco/gse.odb
set block [ord::get_db_block]

# Placement, supplies and wires
check_placement -verbose
set open_supplies 0
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    if {[$term getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
set markers [regexp -all -line {^violation type:} [read [open build/eco/drc.rpt]]]
set fillers 0
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    incr fillers
  }
}
puts "final: $open_supplies supply pins open, $unrouted nets without wires, $markers router markers, $fillers filler cells"
if {$open_supplies || $unrouted || $markers} {
  error "final: the routed design is not clean"
}

# Views
# The netlist leaves out fill and taps, which carry no signal.
write_db build/final/gse.odb
write_def build/final/gse.def
write_verilog -remove_cells [concat $fill_cells [list $tap_cell]] build/final/gse.v
