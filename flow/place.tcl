# Placement of gse

source flow/settings.tcl
set_thread_count $thread_count
file mkdir build/place

# Design
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_db build/floorplan/gse.odb
set ::scan_en_free 1
read_sdc constraints/gse_func.sdc
source $platform/setRC.tcl
layout_hook estimates $extraction_rules
set_routing_layers -signal $signal_layers -clock $clock_layers

# Cells barred from repair
set barred {}
foreach cell [get_lib_cells $dont_use] {
  set name [get_name $cell]
  if {[lsearch -glob $freed $name] < 0 && [lsearch -exact $barred $name] < 0} {
    lappend barred $name
  }
}
set_dont_use $barred

# Global placement
# The placer keeps none of its own repairs. Made on half-spread cells, they bought a quarter more
# cell area in buffers for wires that the final placement does not have.
global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0

# Scan chains
source flow/scan_stitch.tcl

# Port buffers and electrical repair
# scan_en reaches every flop by now, so repair buffers it here. The clock-tree stage replaces
# that buffering with a balanced tree and reports it.
estimate_parasitics -placement
buffer_ports
repair_design

# Spare cells
# They come after repair, so that their share counts its buffers.
source flow/spares.tcl

# Detailed placement
# The half-empty strips beside the SRAM pins only steer global placement. The detailed placer
# refuses the fixed taps and end caps that lie under them, so they go first.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}
detailed_placement
optimize_mirroring
check_placement -verbose

# Setup repair on placed wires
# Electrical repair above buffers for slew alone, so long nets of the walk and search still miss.
estimate_parasitics -placement
repair_timing -setup {*}$place_repair_options
detailed_placement
optimize_mirroring

# Timing at the slow corner with the Grade 1 derates
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_wns -digits 1
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts [format "place: setup WNS %.1f ps, TNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]

write_db build/place/gse.odb
write_def build/place/gse.def
write_verilog build/place/gse.v
