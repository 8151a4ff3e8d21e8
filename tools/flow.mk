# How each stage of the flow is run, and by which tool

SYNTHESIS_TOOL := gatesyn
LAYOUT_TOOL := laypnr
EQUIVALENCE_TOOL := eqcheck
PICTURE_TOOL := openroad

# run_synthesis OUT_DIR, RTL files: gatesyn with the team's script
run_synthesis = $(SYNTHESIS_TOOL) tools/synth.tcl $(1) $(2)

# run_layout SCRIPT: laypnr runs the plain OpenROAD script and exits
run_layout = $(LAYOUT_TOOL) -exit $(1)

# run_equivalence JOB_DIR: eqcheck on the job that tools/equivalence.sh lays out
run_equivalence = tools/equivalence.sh $(1)

# run_picture SCRIPT: the open OpenROAD build draws, since laypnr draws no picture
run_picture = QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -no_init -exit $(1)

# run_four_state PLUSARGS: Poppy runs the testbench in four states, seed fixed
run_four_state = poppy sim -f tb/bench.f --top gse_tb --seed 1 $(1) +period_ns=1.25
