# Synthesis of gse for gatesyn: gatesyn tools/synth.tcl OUT_DIR RTL_FILES..

set out_dir [lindex $argv 0]
set rtl_files [lrange $argv 1 end]
file mkdir $out_dir
source build/grade1/grade1.tcl

# Libraries, slow corner
# The first file sets the units, so the LVT cells lead and the SRAM views come last.
set_thread_count [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 4}]
read_liberty [concat $grade1_libs(SS) [lmap name $grade1_macros {set grade1_macro_lib($name)}]]
read_lef [concat $grade1_platform/lef/asap7_tech_1x_201209.lef \
            [glob $grade1_platform/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef] \
            [lmap name $grade1_macros {set grade1_macro_lef($name)}]]

# Cells kept out
# DFFHQx4 has no scan twin, and scan flops, clock gates, latches and the platform's
# weakest cells are barred as in the stock flow. Flops are LVT only, as the base flavour.
# The reset synchronizer keeps DFFASRHQNx1.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL* DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL}

# Registers as written
# Constant and equal registers stay, so that the sign-off's RTL check can pair every register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Clock gates from register enables
# The gate is the cell that the clock-tree stage sizes every gate to, so that the area and the
# enable's setup here are those of the layout. A group of fewer than eight bits keeps its
# multiplexers, since a gate and the tree behind it cost more than they would save there.
set clock_gate ICGx4_ASAP7_75t_L
unset_dont_use $clock_gate
set_clock_gating -cells $clock_gate -min_bits 8

# Every module kept in place, for the report of cells by unit only
if {[info exists ::env(SYNTH_BY_UNIT)] && $::env(SYNTH_BY_UNIT)} {
  set_keep_hierarchy -all -in_place
}

# Design
read_rtl -top gse $rtl_files
# The constraints source the Grade 1 fragment under build/, which is a link, so name its real folder.
set ::env(DESIGN_DIR) [file dirname [file normalize build/grade1/grade1.tcl]]
# A ring period of nine core periods (9,600 ps, below the real 10 ns), for the crossing bounds below
set ::synthesis_core_periods_per_ring 9
read_sdc -read_dir /opt/signoff constraints/gse_func.sdc

# Crossing bounds
# These bounds start at every register of a clock, and synthesis takes them to cover every enable
# that such registers feed, so no enable would get a gate. They are dropped for synthesis alone.
# The ring clock of this session is nine core periods long, so the nearest edges of the two clocks
# lie one core period apart, the bound that is dropped. At the real 10 ns, which is 9.375 core
# periods, the eighth ring edge and the 75th core edge would come 0.025 ps apart. Hold is not
# timed here.
unset_path_exceptions -from [all_registers -clock core_clk] -to [get_clocks ring_clk]
unset_path_exceptions -from [all_registers -clock ring_clk] -to [get_clocks core_clk]

# Speed goal: the default builds ripple adders in the magnitude and lane sums, which miss the
# core clock by up to 160 ps before layout.
synthesize -goal speed -stages $out_dir/stages
report_results

# Worst endpoints at the period of the constraints, so that a relaxed clock or a crossing shows here
report_checks -group_path_count 30 -format end -as_given
report_checks -as_given > $out_dir/worst_path.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_cell_usage > $out_dir/cells_by_module.txt
write_netlist $out_dir/gse.v
write_register_record $out_dir/registers.txt
write_hints $out_dir/hints
