# How each stage of the flow is run, and by which tool

SYNTHESIS_TOOL := gatesyn
LAYOUT_TOOL := laypnr
EQUIVALENCE_TOOL := eqcheck
PICTURE_TOOL := openroad
GDS_TOOL := klayout

# run_synthesis OUT_DIR, RTL files: gatesyn with the team's script
run_synthesis = $(SYNTHESIS_TOOL) tools/synth.tcl $(1) $(2)

# run_layout SCRIPT: laypnr runs the plain OpenROAD script and exits, with its own steps at the hooks
LAYOUT_HOOKS := tools/layout_hooks.tcl
run_layout = LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(LAYOUT_TOOL) -exit $(1)

# run_equivalence JOB_DIR: eqcheck on the job that tools/equivalence.sh lays out
run_equivalence = tools/equivalence.sh $(1)

# run_picture SCRIPT: the open OpenROAD build draws, since laypnr draws no picture
run_picture = QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -no_init -exit $(1)

# run_four_state FILE_LIST, PLUSARGS: Poppy runs the testbench in four states, seed fixed
run_four_state = poppy sim -f $(1) --top gse_tb --seed 1 $(2) +period_ns=1.25

# run_gds DEF, GDS: KLayout merges the routed DEF with the cells' layouts
run_gds = $(GDS_TOOL) -zz -r scripts/gds_merge.py -rd def=$(1) -rd out=$(2)

# run_four_state_check FILE_LIST: Poppy runs the control-output check from unknown state
run_four_state_check = poppy sim -f $(1) --top gse_xcheck_tb --seed 1

# run_scan_shift FILE_LIST: Poppy runs the scan shift testbench on a netlist, with the kit's cell
# models and their specify blocks off
run_scan_shift = poppy sim -f $(1) --top scan_shift_tb --seed 1 -nospecify --threads 4

# run_cube_unit FILE_LIST, PLUSARGS: Poppy runs the cube unit bench in four states, seed fixed, on
# two threads so that both runs of the bench fit in four
run_cube_unit = poppy sim -f $(1) --top gse_cube_unit_tb --seed 1 --threads 2 --build-threads 2 $(2)
