# Layout settings of gse, by stage

source build/grade1/grade1.tcl
set platform $grade1_platform

# Every stage
# The make include may name a script of the layout tool's own steps (LAYOUT_HOOKS). A stage calls
# layout_hook at a named point, which runs that script's proc of the same name if there is one.
proc layout_hook {point args} {
  if {![info exists ::env(LAYOUT_HOOKS)]} return
  if {[info procs ::hook_$point] eq ""} {
    uplevel #0 [list source $::env(LAYOUT_HOOKS)]
  }
  if {[info procs ::hook_$point] ne ""} {
    ::hook_$point {*}$args
  }
}
# Wire estimates of the repairs follow the extraction rules where the layout tool can read them.
# With the platform's single wire value alone, routed slack came out some 200 ps better than the
# estimate at every stage, and repair bought buffers for paths that had met.
set extraction_rules $platform/rcx_patterns.rules
set thread_count [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 4}]
set site asap7sc7p5t
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {L R SL} {string cat $platform/lef/asap7sc7p5t_28_ $vt _1x_220121a.lef}]
set macro_lefs [lmap name $grade1_macros {set grade1_macro_lef($name)}]
set slow_libs [concat $grade1_libs(SS) [lmap name $grade1_macros {set grade1_macro_lib($name)}]]
set signal_layers M2-[lindex $grade1_signal_layers end]
set clock_layers M4-M7
set tap_cell TAPCELL_ASAP7_75t_L

# The stock platform's list, less what the flow needs back: delay cells for hold at the
# SRAM inputs, scan flops for the swap and clock gates for sizing.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
set freed {HB*xp67_ASAP7* SDFH* ICG*}

# Floorplan
set bank_master_name fakeram_256x128
set utilization 0.52
set aspect_ratio 1.2
set min_core_height 175.0
set die_margin 2.16
set floorplan_regions {west column_0 channel_a column_1 centre column_2 channel_b column_3 east}
set reference_core_width 216.0
set reference_widths {west 10 channel_a 24 centre 40 channel_b 24}
set bank_row_gap 4.32
set min_strip_height 16.0
set macro_halo 2.0
set keepout_size 25.0
set tap_distance 25.0
set hold_strip_width 3.0
set hold_strip_density 50
set pin_layers {M4 M5}

# Power grid
set rail_width 0.018
set rail_pitch 0.54
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set strap_m7 {width 0.544 spacing 0.544 pitch 43.2 offset 10.8}
set strap_m8 {width 1.6 spacing 1.6 pitch 21.6 offset 5.4}
set strap_m9 {width 1.6 spacing 1.6 pitch 21.6 offset 5.4}
set kernel_pair_clearance 3.0
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114

# Placement
set place_density 0.62
set core_chains 16
set ring_chains 1
set first_stage_pattern *_sync.stage_1*

# Spare cells
# Groups for metal-only fixes. spare_share counts the group cells, not their tie cells, against the
# placed standard cells with taps and without fill, and the floorplan check holds it within spare_share_range.
set spare_prefix spare_
set spare_cells [lmap cell {NAND2x1 NOR2x1 INVx1 INVx2 BUFx2 AOI21x1 OAI21x1 SDFHx1} {string cat $cell _ASAP7_75t_L}]
set spare_tie TIELOx1_ASAP7_75t_L
set spare_share 0.01
set spare_share_range {0.008 0.012}
set spare_margin 1.0
set spare_trunk_clearance 3.0

# Clock tree
# The builder aims at clock_tree_slew, under the 40 ps limit, for the wires that routing adds.
# tap_delay_step is the delay that one tap buffer adds in front of a tap at the slow corner.
set fast_libs [concat $grade1_libs(FF) [lmap name $grade1_macros {set grade1_macro_lib($name)}]]
set clock_estimate_layer M5
set trunk_buffer BUFx24_ASAP7_75t_L
set tap_buffer BUFx16f_ASAP7_75t_L
set clock_gate_cell ICGx4_ASAP7_75t_L
set direct_gate_cell ICGx5_ASAP7_75t_L
set direct_gate_slew 35.0
set macro_clock_buffer BUFx12_ASAP7_75t_L
set macro_clock_lead 50.0
set clock_buffers [lmap drive {4 6f 8 12f 16f} {string cat BUFx $drive _ASAP7_75t_L}]
set clock_cluster_size 24
set clock_cluster_diameter 20
set clock_tree_slew 30.0
set tap_delay_rounds 3
set tap_delay_step 21.0

# scan_en tree
# Six halvings below the root give 64 groups, and each splits into 16 leaves of about 12 scan enables.
set scan_tree_splits {0 1 1 1 1 1 1 4}
set scan_tree_buffers [lmap drive {16f 16f 16f 12f 12f 12f 12f 4f} {string cat BUFx $drive _ASAP7_75t_L}]
set scan_tree_held_levels {0 1 2 3 4 5 6}

# Setup repair on placed wires
set place_repair_options {}

# Repair behind the tree and on global routes
# The estimates now follow extraction closely, so the margin is what the block leaves the chip:
# 10 ps left 23.9 ps at SS in the sign-off, under the 25 ps that the integration notes promise.
set setup_margin 40.0
set hold_margin 5.0

# The constraints take the derates of one corner, the slow one in a session of both corners, which
# would time hold at FF with the late derate of SS (1.12) on every capture clock. Derates on the
# fast libraries' own cells bind at that corner alone. The SRAM views serve both corners and keep theirs.
proc set_fast_corner_derates {} {
  set cells {}
  foreach library [get_libs *] {
    if {[get_property $library filename] in $::grade1_libs(FF)} {
      lappend cells {*}[get_lib_cells [get_name $library]/*]
    }
  }
  # An empty list would put these derates on the whole design, the slow corner too.
  if {![llength $cells]} {
    error "set_fast_corner_derates: none of the fast corner's libraries is loaded"
  }
  set derate $::grade1_derate(FF)
  set_timing_derate -late -cell_delay [dict get $derate cell_late] $cells
  set_timing_derate -early -cell_delay [dict get $derate cell_early] $cells
}

# Routing
set global_route_adjustment 0.25
set clock_leaf_layers M2-M5
set fill_cells [concat {*}[lmap vt {L R SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]

# Final
set klayout_tech $platform/KLayout/asap7.lyt
set cell_gds [lmap vt {L R SL} {string cat $platform/gds/asap7sc7p5t_28_ $vt _220121a.gds}]
set gds_empty_cells {fakeram.*}
