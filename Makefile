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
.PHONY: all ci b4-final-picture b4-benches sources model-tests signoff signoff-800 bench-four-state four-state-check four-state-check-fault scan-shift scan-shift-fault grade1 synth synth-by-unit floorplan place cts route eco final gds trunk-report ir-bumps check-trunk-report-faults checks check-flow check-floorplan check-floorplan-faults equivalence picture signoff-early views check-views check-views-faults hold-cells clean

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
$(SIGNATURES)/eco.sig: build/route/gse.def $(GRADE1)
$(SIGNATURES)/final.sig: build/eco/gse.def $(GRADE1)
$(SIGNATURES)/gds.sig: build/final/gse.def
$(SIGNATURES)/picture.sig: build/place/gse.def
$(SIGNATURES)/final-picture.sig: build/final/gse.def
$(SIGNATURES)/views.sig: build/final/gse.def $(GRADE1)
$(SIGNATURES)/%.sig: FORCE
	@mkdir -p $(SIGNATURES)
	@sha256sum $(INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
FORCE:

# Bench sources: the testbench, model, behavioural models and cases are copied to build/src, and
# the test changes of release 2.1 and of the tile-matching repair are applied there as patches, since
# the released testbench and cases stay as they are.
SRC := build/src
SRC_DIRS := tb model sim tests
SRC_PATCHES := eco/eco2/test.patch tb/tile_matching.patch
INPUTS_sources := $(shell find $(SRC_DIRS) -type f | sort) $(SRC_PATCHES)
sources: $(SRC)/applied
$(SRC)/applied: $(SIGNATURES)/sources.sig
	@rm -rf $(SRC) && mkdir -p $(SRC)
	cp -r $(SRC_DIRS) $(SRC)/
	for patch in $(SRC_PATCHES); do (cd $(SRC) && patch -p1 --quiet --no-backup-if-mismatch < $(CURDIR)/$$patch) || exit 1; done
	@touch $@

# The patched model's own tests
model-tests: $(SRC)/applied
	cd $(SRC) && python3 -m pytest -q model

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
INPUTS_route := build/cts/gse.def flow/route.tcl flow/clock_levels.tcl tools/layout_hooks.tcl $(LAYOUT_SETTINGS)
build/route/gse.def: $(SIGNATURES)/route.sig
	@mkdir -p build/route
	$(call run_layout,flow/route.tcl) > build/route/route.log 2>&1 || (tail -30 build/route/route.log; exit 1)
	@grep -E "^route:" build/route/route.log

# Clock slew repair on the routed database
eco: build/eco/gse.def
INPUTS_eco := build/route/gse.def flow/clock_slew.tcl flow/clock_levels.tcl tools/layout_hooks.tcl $(LAYOUT_SETTINGS)
build/eco/gse.def: $(SIGNATURES)/eco.sig
	@mkdir -p build/eco
	$(call run_layout,flow/clock_slew.tcl) > build/eco/eco.log 2>&1 || (tail -30 build/eco/eco.log; exit 1)
	@grep -E "^eco:" build/eco/eco.log

# Final checks, views, timing after extraction at each corner, GDS and picture
final: build/final/gse.def gds build/final/gse.png
INPUTS_final := build/eco/gse.def flow/final.tcl flow/final_timing.tcl scripts/check_floorplan.py $(LAYOUT_SETTINGS)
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
bench-four-state: $(SRC)/applied
	python3 scripts/bench_four_state.py '$(call run_four_state,FILES,PLUSARGS)' build/four-state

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
signoff: final sources
	@failed=""; status=0; \
	for check in $(OWN_CHECKS); do \
	  extra=; [ $$check = scan-shift ] && extra=NETLIST=build/final/gse.v; \
	  $(MAKE) $$check $$extra || failed="$$failed $$check"; \
	done; \
	signoff run signoff/gse.toml $(SIGNOFF_ARGS) || status=1; \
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
	rm -rf build/grade1 build/synth build/synth-by-unit build/floorplan build/place build/cts build/route build/eco build/final build/equivalence build/tests

# The derivative gse_b4: the released testbench with the RTL assertions on, and the walk measurement
b4-benches: $(SRC)/applied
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
