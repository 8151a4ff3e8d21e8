# Hand-off views of the routed gse, one corner and mode a session (VIEW_CORNER slow or fast,
# VIEW_MODE func or shift)

source flow/settings.tcl
set_thread_count $thread_count
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set ::env(SIGNOFF_ROLE) $corner
file mkdir build/views

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [expr {$corner eq "slow" ? $slow_libs : $fast_libs}] {
  read_liberty $lib
}
read_db build/final/gse.odb
read_spef build/final/gse_$corner.spef

# The mode's constraints with the corner's Grade 1 derates
# The drivers and loads of the block's own runs are left out, since the integration gives its
# own. A driving cell on the clock port would otherwise go into every arc of the model.
set ::clock_tree_built 1
set ::abstract_view 1
read_sdc constraints/gse_$mode.sdc
write_sdc -digits 3 build/views/gse_${mode}_$corner.sdc

# Timing model of the functional mode
# Only one corner is loaded, so the fast model gets the fast clock-to-output and hold times.
if {$mode eq "func"} {
  write_timing_model -library_name gse_$corner -cell_name gse build/views/gse_$corner.lib
}

# Abstract, once, with every layer in use blocked over the outline
# The make step after this session opens the monitor keep-out in it.
if {$mode eq "func" && $corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers build/views/gse_abstract.lef
}
puts "views: $mode constraints at $corner written"
