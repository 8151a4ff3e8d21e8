# gse: synthesis, floorplan, placement, clock tree, routing and GDS

include tools/flow.mk
include b4/tests/unit.mk

export NUM_THREADS := 8
RTL_FILES := $(sort $(wildcard rtl/*.sv)) $(EXTRA_RTL)
# The flow reads only the functional constraints. The views read both modes.
CONSTRAINTS := constraints/gse_func.sdc
GRADE1 := build/grade1/grade1.tcl
LAYOUT_SETTINGS := flow/settings.tcl $(GRADE1) $(CONSTRAINTS)

# Phony targets
.PHONY: all ci b4-final-picture eco2-drc-draws eco2-drc-windows b4-benches eco2-mutants eco2-spare-faults eco2-mask-faults eco2-root eco2-timing eco2-checks eco2-signoff-800 eco2-sources eco2-replay eco2-replay-faults eco2-model-tests eco2-base-check eco2-base-check-fault eco2-synth eco2 signoff signoff-800 bench-four-state four-state-check four-state-check-fault scan-shift scan-shift-fault grade1 synth synth-by-unit floorplan place cts route final gds trunk-report ir-bumps check-trunk-report-faults checks check-flow check-floorplan check-floorplan-faults equivalence picture signoff-early views check-views check-views-faults hold-cells clean

all: place checks

# Content signatures
# A stage is redone when the content of its inputs changes, not their dates. Each stage
# depends on a signature of its inputs, which is rewritten only when a hash changes.
SIGNATURES := build/signatures
INPUTS_grade1 := scripts/grade1.py
$(SIGNATURES)/synth.sig: $(GRADE1)
$(SIGNATURES)/floorplan.sig: build/synth/gse.v $(GRADE1)
$(SIGNATURES)/place.sig: build/floorplan/gse.def $(GRADE1)
$(SIGNATURES)/cts.sig: build/place/gse.def $(GRADE1)
$(SIGNATURES)/route.sig: build/cts/gse.def $(GRADE1)
$(SIGNATURES)/final.sig: build/route/gse.def $(GRADE1)
$(SIGNATURES)/gds.sig: build/final/gse.def
$(SIGNATURES)/picture.sig: build/place/gse.def
$(SIGNATURES)/final-picture.sig: build/final/gse.def
$(SIGNATURES)/views.sig: build/final/gse.def $(GRADE1)
$(SIGNATURES)/%.sig: FORCE
	@mkdir -p $(SIGNATURES)
	@sha256sum $(INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
FORCE:

# Grade 1 setup
grade1: $(GRADE1)
$(GRADE1): $(SIGNATURES)/grade1.sig
	python3 scripts/grade1.py --out $@

# Synthesis
synth: build/synth/gse.v
# The RTL is copied first, so that the equivalence check compares with exactly what was built.
INPUTS_synth := $(RTL_FILES) $(CONSTRAINTS) tools/synth.tcl $(GRADE1)
build/synth/gse.v: $(SIGNATURES)/synth.sig
	@rm -rf build/synth && mkdir -p build/synth/rtl
	cp $(RTL_FILES) build/synth/rtl/
	$(call run_synthesis,build/synth,$(addprefix build/synth/rtl/,$(notdir $(RTL_FILES)))) > build/synth/synth.log 2>&1 || (tail -20 build/synth/synth.log; exit 1)
	@grep -E "^(cells|registers|area|worst slack)" build/synth/synth.log

# Cells by unit, from a second run that keeps every module
synth-by-unit: build/synth-by-unit/cells_by_module.txt
build/synth-by-unit/cells_by_module.txt: $(SIGNATURES)/synth.sig
	@mkdir -p build/synth-by-unit
	SYNTH_BY_UNIT=1 $(call run_synthesis,build/synth-by-unit,$(RTL_FILES)) > build/synth-by-unit/synth.log 2>&1 || (tail -20 build/synth-by-unit/synth.log; exit 1)

# Floorplan, power grid, pins and scan swap
floorplan: build/floorplan/gse.def
INPUTS_floorplan := build/synth/gse.v flow/floorplan.tcl flow/floorplan_places.tcl flow/pdn.tcl flow/strap_pairs.tcl flow/scan_swap.tcl $(LAYOUT_SETTINGS)
build/floorplan/gse.def: $(SIGNATURES)/floorplan.sig
	@mkdir -p build/floorplan
	$(call run_layout,flow/floorplan.tcl) > build/floorplan/floorplan.log 2>&1 || (tail -30 build/floorplan/floorplan.log; exit 1)
	@grep -E "^(floorplan|scan swap):" build/floorplan/floorplan.log

# Global placement, scan stitch, repair and detailed placement
place: build/place/gse.def
INPUTS_place := build/floorplan/gse.def flow/place.tcl flow/spares.tcl tools/layout_hooks.tcl flow/scan_common.tcl flow/scan_stitch.tcl $(LAYOUT_SETTINGS)
build/place/gse.def: $(SIGNATURES)/place.sig
	@mkdir -p build/place
	$(call run_layout,flow/place.tcl) > build/place/place.log 2>&1 || (tail -30 build/place/place.log; exit 1)
	@grep -E "^(place|scan stitch|spares):" build/place/place.log

# Clock tree, scan_en tree, scan chains along the tree and repair behind the tree
cts: build/cts/gse.def
INPUTS_cts := build/place/gse.def flow/cts.tcl flow/clock_taps.tcl tools/layout_hooks.tcl flow/scan_tree.tcl flow/scan_common.tcl flow/scan_restitch.tcl $(LAYOUT_SETTINGS)
build/cts/gse.def: $(SIGNATURES)/cts.sig
	@mkdir -p build/cts
	$(call run_layout,flow/cts.tcl) > build/cts/cts.log 2>&1 || (tail -30 build/cts/cts.log; exit 1)
	@grep -E "^(cts|scan tree|scan restitch):" build/cts/cts.log

# Global and detailed routing, repair on global routes, fill
route: build/route/gse.def
INPUTS_route := build/cts/gse.def flow/route.tcl tools/layout_hooks.tcl $(LAYOUT_SETTINGS)
build/route/gse.def: $(SIGNATURES)/route.sig
	@mkdir -p build/route
	$(call run_layout,flow/route.tcl) > build/route/route.log 2>&1 || (tail -30 build/route/route.log; exit 1)
	@grep -E "^route:" build/route/route.log

# Final checks, views, timing after extraction at each corner, GDS and picture
final: build/final/gse.def gds build/final/gse.png
INPUTS_final := build/route/gse.def flow/final.tcl flow/final_timing.tcl scripts/check_floorplan.py $(LAYOUT_SETTINGS)
build/final/gse.def: $(SIGNATURES)/final.sig
	@mkdir -p build/final
	$(call run_layout,flow/final.tcl) > build/final/final.log 2>&1 || (tail -30 build/final/final.log; exit 1)
	@for corner in slow fast; do \
	  TIMING_CORNER=$$corner $(call run_layout,flow/final_timing.tcl) > build/final/timing_$$corner.log 2>&1 || (tail -30 build/final/timing_$$corner.log; exit 1); \
	done
	@grep -h -E "^final:" build/final/final.log build/final/timing_slow.log build/final/timing_fast.log
	python3 scripts/check_floorplan.py --def build/final/gse.def --settings flow/settings.tcl > build/final/check_floorplan.log || (cat build/final/check_floorplan.log; exit 1)
	@grep -E "keep-out|spare|check_floorplan" build/final/check_floorplan.log

# GDS merge of the routed DEF with the cells' layouts
gds: build/final/gse.gds
INPUTS_gds := build/final/gse.def scripts/gds_merge.py flow/settings.tcl
build/final/gse.gds: $(SIGNATURES)/gds.sig
	$(call run_gds,build/final/gse.def,build/final/gse.gds) > build/final/gds.log 2>&1 || (tail -20 build/final/gds.log; exit 1)
	@grep -E "^gds:" build/final/gds.log

# Picture of the routed design
INPUTS_final-picture := build/final/gse.def flow/picture.tcl
build/final/gse.png: $(SIGNATURES)/final-picture.sig
	PICTURE_STAGE=final $(call run_picture,flow/picture.tcl) > build/final/picture.log 2>&1 || (tail -20 build/final/picture.log; exit 1)
	convert build/final/gse.png -resize 40% build/final/gse_small.png

# Hand-off views: GDS, LEF abstract, netlist, clock trunk report, spare cell table, and timing model,
# constraints and SPEF at each corner
VIEWS := gse.gds gse.lef gse.v gse_slow.lib gse_fast.lib gse_func_slow.sdc gse_func_fast.sdc gse_shift_slow.sdc \
  gse_slow.spef gse_fast.spef gse_clock_trunks.rpt gse_spares.txt
views: build/views/gse.lef
INPUTS_views := build/final/gse.def flow/views.tcl scripts/lef_keepout.py scripts/timing_model.py scripts/clock_trunk_report.py \
  scripts/spare_table.py scripts/check_floorplan.py constraints/gse_shift.sdc $(LAYOUT_SETTINGS)
build/views/gse.lef: $(SIGNATURES)/views.sig build/final/gse.gds
	@rm -rf build/views && mkdir -p build/views
	@for view in func:slow func:fast shift:slow; do \
	  log=build/views/views_$${view%:*}_$${view#*:}.log; \
	  VIEW_MODE=$${view%:*} VIEW_CORNER=$${view#*:} $(call run_layout,flow/views.tcl) > $$log 2>&1 || { tail -30 $$log; exit 1; }; \
	done
	@for corner in slow fast; do \
	  python3 scripts/timing_model.py derate --model build/views/gse_$${corner}_model.lib \
	    --arrivals build/views/gse_$${corner}_arrivals.txt --out build/views/gse_$$corner.lib || exit 1; \
	done
	python3 scripts/lef_keepout.py --lef build/views/gse_abstract.lef --settings flow/settings.tcl --out build/views/gse.lef
	python3 scripts/clock_trunk_report.py --def build/final/gse.def --settings flow/settings.tcl > build/views/gse_clock_trunks.rpt
	python3 scripts/spare_table.py --def build/final/gse.def --settings flow/settings.tcl $(USED_SPARES_ARG) --out build/views/gse_spares.txt
	cp build/final/gse.gds build/final/gse.v build/final/gse_slow.spef build/final/gse_fast.spef build/views/
	@cd build/views && ls $(VIEWS) > /dev/null && sha256sum $(VIEWS) > SHA256SUMS
	@grep -h -E "^views:" build/views/views_*.log

# The timing models against timing of sample ports on the routed database, at each corner
check-views: build/views/gse.lef scripts/model_check.tcl
	@for corner in slow fast; do \
	  log=build/views/model_check_$$corner.log; \
	  MODEL_CORNER=$$corner $(call run_layout,scripts/model_check.tcl) > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  echo "$$corner:"; python3 scripts/timing_model.py compare --model build/views/gse_$$corner.lib --sta $$log || exit 1; \
	done

# The models as written, before their clock arcs take the derates, and one with a port budget
# in an input's setup, must fail that comparison
check-views-faults: check-views tests/cases/model_faults.py
	python3 tests/cases/model_faults.py --views build/views --out build/tests/model

# Clock trunk wire by layer on the routed design, then skew, insertion delay and slew at each corner
trunk-report: build/final/gse.def scripts/clock_trunk_report.py scripts/clock_skew_report.tcl
	@python3 scripts/clock_trunk_report.py --def build/final/gse.def --settings flow/settings.tcl > build/final/trunk_report.log 2>&1; \
	  status=$$?; cat build/final/trunk_report.log; \
	  for corner in slow fast; do \
	    CLOCK_CORNER=$$corner $(call run_layout,scripts/clock_skew_report.tcl) > build/final/clock_$$corner.log 2>&1 || status=1; \
	    grep -E "^clock" build/final/clock_$$corner.log; \
	  done; exit $$status

# Static drop fed at bumps on the M9 straps, beside the drop fed over every M9 pin, with the instance
# power of a sign-off IR run on this layout (IR_RUN, that run's output folder), at each of BUMP_PITCHES
BUMP_PITCHES ?= 50
ir-bumps: build/final/gse.def scripts/ir_bumps.tcl
	@test -f "$(IR_RUN)/power/instances.tsv" || { echo "ir-bumps: IR_RUN must name the output folder of a sign-off IR run on this layout"; exit 1; }
	IR_RUN=$(IR_RUN) BUMP_PITCHES="$(BUMP_PITCHES)" $(call run_layout,scripts/ir_bumps.tcl) > build/final/ir_bumps.log 2>&1 || (tail -20 build/final/ir_bumps.log; exit 1)
	@grep -E "^ir bumps:" build/final/ir_bumps.log

# Hold buffers of the routed netlist by the kind of pin that they delay, held to a bound
HOLD_CELLS_MAX ?= 3000
hold-cells: build/final/gse.def scripts/hold_cells.py
	python3 scripts/hold_cells.py --netlist build/final/gse.v --max $(HOLD_CELLS_MAX) $(USED_SPARES_ARG)

# Each faulted copy of the routed design must fail its clock report
check-trunk-report-faults: build/final/gse.def scripts/clock_trunk_report.py scripts/clock_skew_report.tcl tests/cases/trunk_faults.py
	python3 tests/cases/trunk_faults.py --def build/final/gse.def --out build/tests \
	  --skew-command '$(call run_layout,scripts/clock_skew_report.tcl)'

# Checks on the placed design
checks: check-flow check-floorplan

check-flow: build/place/gse.def scripts/check_flow.tcl
	@status=0; for mode in func shift; do \
	  CHECK_MODE=$$mode $(call run_layout,scripts/check_flow.tcl) > build/place/check_flow_$$mode.log 2>&1 || status=1; \
	  grep -E "^check_flow" build/place/check_flow_$$mode.log; \
	done; exit $$status

check-floorplan: build/place/gse.def scripts/check_floorplan.py
	python3 scripts/check_floorplan.py --def build/place/gse.def --settings flow/settings.tcl

# Each faulted copy of the placed design must fail the floorplan check
check-floorplan-faults: build/place/gse.def scripts/check_floorplan.py tests/cases/floorplan_faults.py
	python3 tests/cases/floorplan_faults.py --def build/place/gse.def --settings flow/settings.tcl --out build/tests

# The placed netlist against the RTL
equivalence: build/place/gse.def tools/equivalence.sh
	$(call run_equivalence,build/equivalence)

# Picture of the placed design
picture: build/place/gse.png
INPUTS_picture := build/place/gse.def flow/picture.tcl
build/place/gse.png: $(SIGNATURES)/picture.sig
	$(call run_picture,flow/picture.tcl) > build/place/picture.log 2>&1 || (tail -20 build/place/picture.log; exit 1)
	convert build/place/gse.png -resize 40% build/place/gse_small.png

# Pictures committed with the documents
doc/images/placement.png: build/place/gse.png
	@mkdir -p doc/images
	cp build/place/gse_small.png $@

# Sign-off's early checks on the placed DEF
signoff-early: build/place/gse.def
	signoff run signoff/gse.toml --early build/place/gse.def --out build/signoff-early

# Continuous integration: the README's test command
ci:
	python3 scripts/ci.py

# The testbench in the four-state simulator, every run of design.json
bench-four-state:
	python3 scripts/bench_four_state.py '$(call run_four_state,PLUSARGS)' build/four-state

# No control output unknown after reset, in the four-state simulator; and the same
# check on a copy of the RTL without the tile control's reset, which must fail
four-state-check:
	python3 scripts/xcheck.py --command '$(call run_four_state_check,FILES)' --out build/xcheck
four-state-check-fault:
	python3 scripts/xcheck.py --fault --command '$(call run_four_state_check,FILES)' --out build/xcheck-fault

# Scan shift of every chain at once, in the four-state simulator, on the placed netlist unless
# NETLIST names another. A netlist of the flow is brought up to date first.
NETLIST ?= build/place/gse.v
# An ECO's list of the spares it uses, which the scan, hold-cell and spare-table scripts then count
# as design cells
USED_SPARES ?=
USED_SPARES_ARG = $(if $(USED_SPARES),--used-spares $(USED_SPARES))
scan-shift: $(filter build/place/gse.def build/cts/gse.def build/final/gse.def,$(NETLIST:.v=.def)) scripts/scan_shift.py
	python3 scripts/scan_shift.py --netlist $(NETLIST) $(USED_SPARES_ARG) --command '$(call run_scan_shift,FILES)' --out build/scan-shift

# Each faulted copy of the netlist must fail the scan shift check, and the netlist itself must pass
scan-shift-fault: $(filter build/place/gse.def build/cts/gse.def build/final/gse.def,$(NETLIST:.v=.def)) scripts/scan_shift.py tests/cases/scan_faults.py
	python3 tests/cases/scan_faults.py --netlist $(NETLIST) --command '$(call run_scan_shift,FILES)' --out build/scan-shift/faults

# Whole sign-off from committed files: layout to GDS, the project's own checks and reports, the
# hand-off views and their check, then the command with the release bars. A failing own check
# does not keep the command from running; the call fails afterwards and names it.
SIGNOFF_ARGS ?= -j 8 --release
OWN_CHECKS := trunk-report scan-shift four-state-check hold-cells views check-views
signoff: final
	@failed=""; status=0; \
	for check in $(OWN_CHECKS); do \
	  extra=; [ $$check = scan-shift ] && extra=NETLIST=build/final/gse.v; \
	  $(MAKE) $$check $$extra || failed="$$failed $$check"; \
	done; \
	signoff run signoff/gse.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) eco2-base-check eco2-replay eco2 || failed="$$failed eco2"; \
	$(MAKE) eco2-checks || failed="$$failed eco2-checks"; \
	signoff run signoff/gse_eco2.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) b4-gds || failed="$$failed b4-gds"; \
	$(MAKE) b4-checks || failed="$$failed b4-checks"; \
	signoff run signoff/gse_b4.toml $(SIGNOFF_ARGS) || status=1; \
	if [ -n "$$failed" ]; then echo "make signoff: own checks failed:$$failed"; exit 1; fi; \
	exit $$status

# The 800 MHz grade on the same layout: timing alone, with the core clock at 1250 ps
signoff-800: build/final/gse.gds
	CORE_PERIOD_PS=1250 signoff run signoff/gse.toml --only slack -j 8 --out build/signoff-800

# Routed picture committed with the documents
doc/images/routed.png: build/final/gse.png
	@mkdir -p doc/images
	cp build/final/gse_small.png $@

clean:
	rm -rf build/grade1 build/synth build/synth-by-unit build/floorplan build/place build/cts build/route build/final build/equivalence build/tests

# ECO 2 on the routed database of release 2.0
# The frozen sources stay as they are. The ECO's RTL and test changes are patches, applied here to
# a copy of the sources under build/eco2/src.
ECO2 := build/eco2
ECO2_SOURCES := rtl tb model sim tests
INPUTS_eco2-sources := $(shell find $(ECO2_SOURCES) -type f | sort) eco/eco2/rtl.patch $(wildcard eco/eco2/test.patch)
eco2-sources: $(ECO2)/src/applied
$(ECO2)/src/applied: $(SIGNATURES)/eco2-sources.sig
	@rm -rf $(ECO2)/src && mkdir -p $(ECO2)/src
	cp -r $(ECO2_SOURCES) $(ECO2)/src/
	cd $(ECO2)/src && patch -p1 --quiet --no-backup-if-mismatch < $(CURDIR)/eco/eco2/rtl.patch
	if [ -f eco/eco2/test.patch ]; then cd $(ECO2)/src && patch -p1 --quiet --no-backup-if-mismatch < $(CURDIR)/eco/eco2/test.patch; fi
	@touch $@

# Replay of the 2.0 cases through the patched model: only the ID words and the words of the
# matching case's moved packet may differ. Each planted difference in a copy must fail it.
eco2-replay: $(ECO2)/src/applied
	python3 eco/eco2/replay.py --base tests/cases --cases $(ECO2)/src/tests/cases --model $(ECO2)/src/model --out $(ECO2)/replay
eco2-replay-faults: $(ECO2)/src/applied
	python3 $(ECO2)/src/tests/cases/eco2_replay_faults.py --out $(ECO2)/replay-faults --replay eco/eco2/replay.py \
	  --base tests/cases --cases $(ECO2)/src/tests/cases --model $(ECO2)/src/model

# The patched model's own tests
eco2-model-tests: $(ECO2)/src/applied
	cd $(ECO2)/src && python3 -m pytest -q model

# Mutants drawn in the three modules that the RTL patch changes, every other module as written
eco2-mutants: $(ECO2)/src/applied
	signoff run signoff/gse_eco2_changed.toml --only mutants -j 4 --out build/eco2-mutants

# The base must be release 2.0 bit for bit: routed DEF, final netlist and GDS of run r38
eco2-base-check: build/final/gse.gds
	sha256sum --check --strict eco/eco2/base.sha256

# The same check on a copy of the base with one changed byte in its netlist must fail
eco2-base-check-fault: build/final/gse.gds
	@rm -rf $(ECO2)/base-fault && mkdir -p $(ECO2)/base-fault/build/final
	cp build/final/gse.def build/final/gse.gds $(ECO2)/base-fault/build/final/
	sed '2s/^/ /' build/final/gse.v > $(ECO2)/base-fault/build/final/gse.v
	@if (cd $(ECO2)/base-fault && sha256sum --check --strict --quiet $(CURDIR)/eco/eco2/base.sha256); then \
	  echo "eco2-base-check-fault: a changed netlist passed the base check"; exit 1; \
	else echo "eco2-base-check-fault: the changed netlist failed the base check, as it must"; fi

# Synthesis of the patched RTL, with the release flow's script and settings
INPUTS_eco2-synth := $(ECO2)/src/applied $(CONSTRAINTS) tools/synth.tcl $(GRADE1) $(addprefix $(ECO2)/src/,$(RTL_FILES))
$(SIGNATURES)/eco2-synth.sig: $(ECO2)/src/applied
eco2-synth: $(ECO2)/synth/gse.v
$(ECO2)/synth/gse.v: $(SIGNATURES)/eco2-synth.sig
	@rm -rf $(ECO2)/synth && mkdir -p $(ECO2)/synth/rtl
	cp $(addprefix $(ECO2)/src/,$(RTL_FILES)) $(ECO2)/synth/rtl/
	$(call run_synthesis,$(ECO2)/synth,$(addprefix $(ECO2)/synth/rtl/,$(notdir $(RTL_FILES)))) > $(ECO2)/synth/synth.log 2>&1 || (tail -20 $(ECO2)/synth/synth.log; exit 1)
	@grep -E "^(cells|registers|area|worst slack)" $(ECO2)/synth/synth.log

# The gate-level patch mapped onto spares of the routed base, and checked against the new synthesis
LIBERTY_SS = $(shell echo 'source $(GRADE1); puts [concat $$grade1_libs(SS) [lmap name $$grade1_macros {set grade1_macro_lib($$name)}]]' | tclsh)
INPUTS_eco2-patch := build/final/gse.v build/final/gse.def $(ECO2)/synth/gse.v eco/eco2/patch.txt eco/eco2/derive.py \
  eco/eco2/netlist.py eco/eco2/simulate.py
$(SIGNATURES)/eco2-patch.sig: build/final/gse.gds $(ECO2)/synth/gse.v
$(ECO2)/patch/edits.txt: $(SIGNATURES)/eco2-patch.sig
	sha256sum --check --strict --quiet eco/eco2/base.sha256
	@mkdir -p $(ECO2)/patch
	python3 eco/eco2/derive.py --base build/final/gse.v --def build/final/gse.def --new $(ECO2)/synth/gse.v \
	  --liberty $(LIBERTY_SS) --patch eco/eco2/patch.txt --edits $@ --used $(ECO2)/patch/used.txt \
	  > $(ECO2)/patch/derive.log || (cat $(ECO2)/patch/derive.log; exit 1)
	@grep -v "differs before" $(ECO2)/patch/derive.log

# The stage on the routed database: spare connections, routing of the changed nets on M1 to M4 with
# every other wire held, the splice, the final database, timing of the touched paths, the report,
# the GDS, the picture and the mask list
eco2: $(ECO2)/final/eco_report.txt $(ECO2)/final/gse.gds $(ECO2)/final/gse.png $(ECO2)/final/masks.txt
INPUTS_eco2-layout := build/final/gse.def $(ECO2)/patch/edits.txt eco/eco2/eco.tcl eco/eco2/splice.py eco/eco2/final.tcl \
  eco/eco2/base.sha256 $(LAYOUT_SETTINGS)
$(SIGNATURES)/eco2-layout.sig: build/final/gse.gds $(ECO2)/patch/edits.txt
$(ECO2)/final/gse.def: $(SIGNATURES)/eco2-layout.sig
	sha256sum --check --strict --quiet eco/eco2/base.sha256
	@rm -rf $(ECO2)/layout $(ECO2)/final && mkdir -p $(ECO2)/layout $(ECO2)/final
	$(call run_layout,eco/eco2/eco.tcl) > $(ECO2)/layout/eco.log 2>&1 || (tail -30 $(ECO2)/layout/eco.log; exit 1)
	python3 eco/eco2/splice.py --base build/final/gse.def --connected $(ECO2)/layout/1_connect.def \
	  --scratch $(ECO2)/layout/2_scratch.def --edits $(ECO2)/patch/edits.txt --out $(ECO2)/layout/3_spliced.def
	$(call run_layout,eco/eco2/final.tcl) > $(ECO2)/final/final.log 2>&1 || (tail -30 $(ECO2)/final/final.log; exit 1)
	@grep -h -E "^eco:" $(ECO2)/layout/eco.log $(ECO2)/final/final.log

# Worst setup and hold through every changed net, on the base and on the ECO, in both modes and
# at both corners, each layout extracted alike
PATH_RUNS := $(foreach layout,base eco,$(foreach corner,slow fast,$(foreach mode,func shift,$(layout)_$(corner)_$(mode))))
INPUTS_eco2-report := $(ECO2)/final/gse.def eco/eco2/paths.tcl eco/eco2/report.py $(LAYOUT_SETTINGS) constraints/gse_shift.sdc
$(SIGNATURES)/eco2-report.sig: $(ECO2)/final/gse.def
$(ECO2)/final/eco_report.txt: $(SIGNATURES)/eco2-report.sig
	@rm -rf $(ECO2)/timing && mkdir -p $(ECO2)/timing
	@for run in $(PATH_RUNS); do set -- $$(echo $$run | tr _ ' '); \
	  PATHS_LAYOUT=$$1 TIMING_CORNER=$$2 PATHS_MODE=$$3 NUM_THREADS=2 $(call run_layout,eco/eco2/paths.tcl) \
	    > $(ECO2)/timing/paths_$$3_$$1_$$2.log 2>&1 & done; wait
	@for run in $(PATH_RUNS); do set -- $$(echo $$run | tr _ ' '); log=$(ECO2)/timing/paths_$$3_$$1_$$2.log; \
	  grep -q "worst setup" $$log || { tail -20 $$log; exit 1; }; done
	python3 eco/eco2/report.py --base build/final/gse.def --eco $(ECO2)/final/gse.def --edits $(ECO2)/patch/edits.txt \
	  --used $(ECO2)/patch/used.txt --paths $(ECO2)/timing/paths_*.log --out $@

INPUTS_eco2-gds := $(ECO2)/final/gse.def scripts/gds_merge.py flow/settings.tcl
$(SIGNATURES)/eco2-gds.sig: $(ECO2)/final/gse.def
$(ECO2)/final/gse.gds: $(SIGNATURES)/eco2-gds.sig
	$(call run_gds,$(ECO2)/final/gse.def,$(ECO2)/final/gse.gds) > $(ECO2)/final/gds.log 2>&1 || (tail -20 $(ECO2)/final/gds.log; exit 1)
	@grep -E "^gds:" $(ECO2)/final/gds.log

INPUTS_eco2-picture := $(ECO2)/final/gse.def $(ECO2)/final/eco_report.txt eco/eco2/picture.tcl
$(SIGNATURES)/eco2-picture.sig: $(ECO2)/final/eco_report.txt
$(ECO2)/final/gse.png: $(SIGNATURES)/eco2-picture.sig
	$(call run_picture,eco/eco2/picture.tcl) > $(ECO2)/final/picture.log 2>&1 || (tail -20 $(ECO2)/final/picture.log; exit 1)
	convert $(ECO2)/final/gse_base.png -fill none -stroke red -strokewidth 3 -draw "$$(cat $(ECO2)/final/marks.txt)" $@
	convert $@ -resize 40% $(ECO2)/final/gse_small.png

# ECO picture committed with the documents
doc/images/eco2.png: $(ECO2)/final/gse.png
	cp $(ECO2)/final/gse_small.png $@

# Layer-by-layer comparison of the release 2.0 and 2.1 GDS files: only M1 to M4 and V1 to V3 may differ
$(ECO2)/final/masks.txt: $(ECO2)/final/gse.gds build/final/gse.gds eco/eco2/mask_list.py
	python3 eco/eco2/mask_list.py --base build/final/gse.gds --eco $(ECO2)/final/gse.gds --out $@

# Own checks of the ECO's layout
# The frozen scripts read the layout from build/final and the sources from rtl/, tb/ and sim/.
# The ECO's own checks run them unchanged in a folder whose build/final is the ECO's layout, whose
# build/synth is its synthesis and whose sources are the patched copy. Make is told not to remake
# those, since the base's flow would build them. The used spares count as design cells.
ECO2_ROOT := $(ECO2)/root
ECO2_USED := $(CURDIR)/$(ECO2)/patch/used.txt
ECO2_MAKE = $(MAKE) -C $(ECO2_ROOT) -o build/final/gse.def -o build/final/gse.gds -o build/grade1/grade1.tcl \
  -o build/synth/gse.v USED_SPARES=$(ECO2_USED)
eco2-root: $(ECO2)/final/gse.def $(ECO2)/src/applied
	@rm -rf $(ECO2_ROOT) && mkdir -p $(ECO2_ROOT)/build
	@for item in Makefile flow scripts constraints tools eco signoff design.json designs b4; do \
	  ln -s $(CURDIR)/$$item $(ECO2_ROOT)/$$item; done
	@for item in rtl tb model sim tests; do ln -s $(CURDIR)/$(ECO2)/src/$$item $(ECO2_ROOT)/$$item; done
	@for item in final synth; do ln -s $(CURDIR)/$(ECO2)/$$item $(ECO2_ROOT)/build/$$item; done
	@ln -s $(CURDIR)/build/grade1 $(ECO2_ROOT)/build/grade1

# Timing of the ECO's layout after extraction at each corner, as the base's final stage times its own
eco2-timing: eco2-root
	@for corner in slow fast; do \
	  (cd $(ECO2_ROOT) && TIMING_CORNER=$$corner $(call run_layout,flow/final_timing.tcl)) > $(ECO2)/final/timing_$$corner.log 2>&1 \
	    || (tail -30 $(ECO2)/final/timing_$$corner.log; exit 1); \
	done
	@grep -h -E "^final: (slow|fast) setup" $(ECO2)/final/timing_slow.log $(ECO2)/final/timing_fast.log

# Each own check of the base, on the ECO's layout and the patched sources, and the mask list
ECO2_CHECKS := trunk-report scan-shift four-state-check hold-cells views check-views check-floorplan-final masks
eco2-checks: eco2-timing eco2
	@failed=""; \
	for check in $(ECO2_CHECKS); do \
	  case $$check in \
	    scan-shift) $(ECO2_MAKE) scan-shift NETLIST=build/final/gse.v || failed="$$failed $$check";; \
	    check-floorplan-final) python3 scripts/check_floorplan.py --def $(ECO2)/final/gse.def --settings flow/settings.tcl \
	      --used-spares $(ECO2_USED) || failed="$$failed $$check";; \
	    masks) cp $(ECO2)/final/masks.txt $(ECO2_ROOT)/build/views/gse_masks.txt && \
	      (cd $(ECO2_ROOT)/build/views && sha256sum $(VIEWS) gse_masks.txt > SHA256SUMS) || failed="$$failed $$check";; \
	    *) $(ECO2_MAKE) $$check || failed="$$failed $$check";; \
	  esac; \
	done; \
	if [ -n "$$failed" ]; then echo "eco2-checks: failed:$$failed"; exit 1; fi

# The 800 MHz grade on the ECO's layout: timing alone, with the core clock at 1250 ps
eco2-signoff-800: eco2
	CORE_PERIOD_PS=1250 signoff run signoff/gse_eco2.toml --only slack -j 8 --out build/signoff-800-eco2

# Faults of ECO 2's checks: used-spare lists and a layout that the floorplan check and the scan shift
# must fail, and copies of the ECO's GDS that the mask list must fail, each beside its clean input
eco2-spare-faults: $(ECO2)/final/gse.def $(ECO2)/patch/edits.txt $(ECO2)/src/applied scripts/check_floorplan.py scripts/scan_shift.py
	python3 $(ECO2)/src/tests/cases/eco2_spare_faults.py --def $(ECO2)/final/gse.def --netlist $(ECO2)/final/gse.v \
	  --used $(ECO2)/patch/used.txt --settings flow/settings.tcl --scan-command '$(call run_scan_shift,FILES)' \
	  --out $(ECO2)/spare-faults
eco2-mask-faults: $(ECO2)/final/masks.txt $(ECO2)/src/applied
	python3 $(ECO2)/src/tests/cases/eco2_mask_faults.py --base build/final/gse.gds --eco $(ECO2)/final/gse.gds \
	  --out $(ECO2)/mask-faults

# DRC draws over ECO 2's patch. The deck checks a sample of the die's windows in each draw, and these
# seeds together check every window that holds a used spare or a wire of a changed net.
ECO2_DRC_SEEDS := default 2 3 7 28
ECO2_DRC_WINDOWS = $(PYTHON_EXE) eco/eco2/drc_windows.py --report $(ECO2)/final/eco_report.txt --def $(ECO2)/final/gse.def \
	  --base-def build/final/gse.def --lef $(addprefix $(PLATFORM_LEF)/asap7sc7p5t_28_,$(addsuffix _1x_220121a.lef,L R SL)) \
	  --draws $(foreach seed,$(ECO2_DRC_SEEDS),$(ECO2)/drc/$(seed)/drc)
PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef
eco2-drc-draws: eco2
	@failed=""; \
	for seed in $(ECO2_DRC_SEEDS); do \
	  option=$$([ $$seed = default ] || echo "--seed $$seed"); \
	  signoff run signoff/gse_eco2.toml --only drc -j 2 $$option --out $(ECO2)/drc/$$seed > $(ECO2)/drc-$$seed.log 2>&1 \
	    || failed="$$failed $$seed"; \
	  grep -E "^(PASS|FAIL) +drc|SIGNOFF" $(ECO2)/drc-$$seed.log; \
	done; \
	if [ -n "$$failed" ]; then echo "eco2-drc-draws: failed:$$failed"; exit 1; fi
	$(ECO2_DRC_WINDOWS)
eco2-drc-windows:
	$(ECO2_DRC_WINDOWS)

# The derivative gse_b4: the released testbench with the RTL assertions on, and the walk measurement
b4-benches: $(ECO2)/src/applied
	python3 b4/tests/run_benches.py --out build/b4/benches

# The four-bank derivative gse_b4, built into build/b4
include b4/b4.mk

# Own checks of the release on gse_b4
include b4/checks.mk

# Routed picture of gse_b4, committed with the documents
b4-final-picture: $(B4)/final/gse_small.png
$(B4)/final/gse_small.png: $(B4)/final/gse.def | b4-root
	(cd $(B4_ROOT) && PICTURE_STAGE=final $(call run_picture,flow/picture.tcl)) > $(B4)/final/picture.log 2>&1 \
	  || (tail -20 $(B4)/final/picture.log; exit 1)
	convert $(B4)/final/gse.png -resize 40% $@
doc/images/routed_b4.png: $(B4)/final/gse_small.png
	@mkdir -p doc/images
	cp $< $@
