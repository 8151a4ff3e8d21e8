# ECO 2: the spliced layout read back, checked and written as the final database

source flow/settings.tcl
set_thread_count $thread_count
file mkdir build/eco2/final

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_def build/eco2/layout/3_spliced.def
set block [ord::get_db_block]

# The layers' resistance and capacitance, which the release flow keeps in its database, in the
# units of the libraries
source $platform/setRC.tcl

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
puts "eco: $open_supplies supply pins open, $unrouted nets without wires"
if {$open_supplies || $unrouted} {
  error "eco: the spliced layout is not clean"
}
puts "eco: [check_antennas -report_file build/eco2/final/antenna.rpt] antenna violations"

# Views
write_db build/eco2/final/gse.odb
write_def build/eco2/final/gse.def
write_verilog -remove_cells [concat $fill_cells [list $tap_cell]] build/eco2/final/gse.v
