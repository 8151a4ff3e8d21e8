# gse: synthesis, floorplan, placement, clock tree, routing and GDS

include tools/flow.mk

export NUM_THREADS := 8
RTL_FILES := $(sort $(wildcard rtl/*.sv)) $(EXTRA_RTL)
# The flow reads only the functional constraints. The views read both modes.
CONSTRAINTS := constraints/gse_func.sdc
GRADE1 := build/grade1/grade1.tcl
LAYOUT_SETTINGS := flow/settings.tcl $(GRADE1) $(CONSTRAINTS)

# Phony targets
.PHONY: all ci eco1-sources eco1-replay eco1-frozen-check eco1-base-check eco1-base-check-fault eco1-synth eco eco1-root eco1-timing eco1-checks signoff bench-four-state four-state-check four-state-check-fault scan-shift scan-shift-fault grade1 synth synth-by-unit floorplan place cts route final gds trunk-report check-trunk-report-faults checks check-flow check-floorplan check-floorplan-faults equivalence picture signoff-early views check-views check-views-faults hold-cells clean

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
INPUTS_floorplan := build/synth/gse.v flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl $(LAYOUT_SETTINGS)
build/floorplan/gse.def: $(SIGNATURES)/floorplan.sig
	@mkdir -p build/floorplan
	$(call run_layout,flow/floorplan.tcl) > build/floorplan/floorplan.log 2>&1 || (tail -30 build/floorplan/floorplan.log; exit 1)
	@grep -E "^(floorplan|scan swap):" build/floorplan/floorplan.log

# Global placement, scan stitch, repair and detailed placement
place: build/place/gse.def
INPUTS_place := build/floorplan/gse.def flow/place.tcl flow/scan_common.tcl flow/scan_stitch.tcl $(LAYOUT_SETTINGS)
build/place/gse.def: $(SIGNATURES)/place.sig
	@mkdir -p build/place
	$(call run_layout,flow/place.tcl) > build/place/place.log 2>&1 || (tail -30 build/place/place.log; exit 1)
	@grep -E "^(place|scan stitch):" build/place/place.log

# Clock tree, scan_en tree, scan chains along the tree and repair behind the tree
cts: build/cts/gse.def
INPUTS_cts := build/place/gse.def flow/cts.tcl flow/scan_tree.tcl flow/scan_common.tcl flow/scan_restitch.tcl $(LAYOUT_SETTINGS)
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
	@grep -E "keep-out|check_floorplan" build/final/check_floorplan.log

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

# Hand-off views: GDS, LEF abstract, netlist, clock trunk report, and timing model, constraints
# and SPEF at each corner
VIEWS := gse.gds gse.lef gse.v gse_slow.lib gse_fast.lib gse_func_slow.sdc gse_func_fast.sdc gse_shift_slow.sdc \
  gse_slow.spef gse_fast.spef gse_clock_trunks.rpt
views: build/views/gse.lef
INPUTS_views := build/final/gse.def flow/views.tcl scripts/lef_keepout.py scripts/timing_model.py scripts/clock_trunk_report.py \
  constraints/gse_shift.sdc $(LAYOUT_SETTINGS)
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

# Hold buffers of the routed netlist by the kind of pin that they delay, held to a bound
HOLD_CELLS_MAX ?= 3000
hold-cells: build/final/gse.def scripts/hold_cells.py
	python3 scripts/hold_cells.py --netlist build/final/gse.v --max $(HOLD_CELLS_MAX)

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
scan-shift: $(filter build/place/gse.def build/cts/gse.def build/final/gse.def,$(NETLIST:.v=.def)) scripts/scan_shift.py
	python3 scripts/scan_shift.py --netlist $(NETLIST) --command '$(call run_scan_shift,FILES)' --out build/scan-shift

# Each faulted copy of the netlist must fail the scan shift check, and the netlist itself must pass
scan-shift-fault: $(filter build/place/gse.def build/cts/gse.def build/final/gse.def,$(NETLIST:.v=.def)) scripts/scan_shift.py tests/cases/scan_faults.py
	python3 tests/cases/scan_faults.py --netlist $(NETLIST) --command '$(call run_scan_shift,FILES)' --out build/scan-shift/faults

# Whole sign-off from committed files: layout to GDS, the project's own checks and reports, the
# hand-off views and their check, then the command with the release bars. A failing own check
# does not keep the command from running; the call fails afterwards and names it.
SIGNOFF_ARGS ?= -j 8 --release
OWN_CHECKS := trunk-report scan-shift four-state-check hold-cells views check-views
signoff: final
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  extra=; [ $$check = scan-shift ] && extra=NETLIST=build/final/gse.v; \
	  $(MAKE) $$check $$extra || failed="$$failed $$check"; \
	done; \
	signoff run signoff/gse.toml $(SIGNOFF_ARGS); status=$$?; \
	$(MAKE) eco1-base-check eco1-replay eco || failed="$$failed eco"; \
	$(MAKE) eco1-checks || failed="$$failed eco1-checks"; \
	signoff run signoff/gse_eco1.toml $(SIGNOFF_ARGS) || status=1; \
	if [ -n "$$failed" ]; then echo "make signoff: own checks failed:$$failed"; exit 1; fi; \
	exit $$status

# Routed picture committed with the documents
doc/images/routed.png: build/final/gse.png
	@mkdir -p doc/images
	cp build/final/gse_small.png $@

# ECO 1 on the routed database of release 1.1
# The frozen sources stay as they are. The ECO's RTL and test changes are patches, applied here to
# a copy of the sources under build/eco1/src, and its regression replays the 1.1 cases there.
ECO1 := build/eco1
ECO1_SOURCES := rtl tb model sim tests
INPUTS_eco1-sources := $(shell find $(ECO1_SOURCES) -type f | sort) eco/eco1/rtl.patch $(wildcard eco/eco1/test.patch)
eco1-sources: $(ECO1)/src/applied
$(ECO1)/src/applied: $(SIGNATURES)/eco1-sources.sig
	@rm -rf $(ECO1)/src && mkdir -p $(ECO1)/src
	cp -r $(ECO1_SOURCES) $(ECO1)/src/
	cd $(ECO1)/src && patch -p1 --quiet --no-backup-if-mismatch < $(CURDIR)/eco/eco1/rtl.patch
	if [ -f eco/eco1/test.patch ]; then cd $(ECO1)/src && patch -p1 --quiet --no-backup-if-mismatch < $(CURDIR)/eco/eco1/test.patch; fi
	@touch $@

# Replay of the 1.1 cases through the patched model, into the patched copy's cases
eco1-replay: $(ECO1)/src/applied
	python3 eco/eco1/replay.py

# The base must be release 1.1 bit for bit: routed DEF, final netlist and GDS
eco1-base-check: build/final/gse.gds
	sha256sum --check --strict eco/eco1/base.sha256

# The same check on a copy of the base with one changed byte in its netlist must fail
eco1-base-check-fault: build/final/gse.gds
	@rm -rf $(ECO1)/base-fault && mkdir -p $(ECO1)/base-fault/build/final
	cp build/final/gse.def build/final/gse.gds $(ECO1)/base-fault/build/final/
	sed '2s/^/ /' build/final/gse.v > $(ECO1)/base-fault/build/final/gse.v
	@if (cd $(ECO1)/base-fault && sha256sum --check --strict --quiet $(CURDIR)/eco/eco1/base.sha256); then \
	  echo "eco1-base-check-fault: a changed netlist passed the base check"; exit 1; \
	else echo "eco1-base-check-fault: the changed netlist failed the base check, as it must"; fi

# Synthesis of the patched RTL, with the release flow's script and settings
INPUTS_eco1-synth := $(ECO1)/src/applied $(CONSTRAINTS) tools/synth.tcl $(GRADE1) $(addprefix $(ECO1)/src/,$(RTL_FILES))
$(SIGNATURES)/eco1-synth.sig: $(ECO1)/src/applied
eco1-synth: $(ECO1)/synth/gse.v
$(ECO1)/synth/gse.v: $(SIGNATURES)/eco1-synth.sig
	@rm -rf $(ECO1)/synth && mkdir -p $(ECO1)/synth/rtl
	cp $(addprefix $(ECO1)/src/,$(RTL_FILES)) $(ECO1)/synth/rtl/
	$(call run_synthesis,$(ECO1)/synth,$(addprefix $(ECO1)/synth/rtl/,$(notdir $(RTL_FILES)))) > $(ECO1)/synth/synth.log 2>&1 || (tail -20 $(ECO1)/synth/synth.log; exit 1)
	@grep -E "^(cells|registers|area|worst slack)" $(ECO1)/synth/synth.log

# Cones of the registers and outputs whose logic changed, against the base's synthesis
LIBERTY_SS = $(shell echo 'source $(GRADE1); puts [concat $$grade1_libs(SS) [lmap name $$grade1_macros {set grade1_macro_lib($$name)}]]' | tclsh)
INPUTS_eco1-patch := build/synth/gse.v $(ECO1)/synth/gse.v eco/eco1/cones.py eco/eco1/netlist.py
$(SIGNATURES)/eco1-patch.sig: build/synth/gse.v $(ECO1)/synth/gse.v
$(ECO1)/patch/patch.txt: $(SIGNATURES)/eco1-patch.sig
	@mkdir -p $(ECO1)/patch
	python3 eco/eco1/cones.py --base build/synth/gse.v --new $(ECO1)/synth/gse.v --liberty $(LIBERTY_SS) \
	  --patch $@ > $(ECO1)/patch/cones.log || (cat $(ECO1)/patch/cones.log; exit 1)
	@grep -E "^cones: [0-9]" $(ECO1)/patch/cones.log

# The ECO stage on the routed database: patch, legalization with the base locked, repair,
# incremental routing, fill, GDS and picture
eco: $(ECO1)/final/gse.gds $(ECO1)/final/gse.png eco1-frozen-check
INPUTS_eco := build/final/gse.def $(ECO1)/patch/patch.txt eco/eco1/eco.tcl eco/eco1/base.sha256 flow/scan_common.tcl \
  $(LAYOUT_SETTINGS)
$(SIGNATURES)/eco.sig: build/final/gse.gds $(ECO1)/patch/patch.txt
$(ECO1)/final/gse.def: $(SIGNATURES)/eco.sig
	sha256sum --check --strict --quiet eco/eco1/base.sha256
	@mkdir -p $(ECO1)/layout
	$(call run_layout,eco/eco1/eco.tcl) > $(ECO1)/layout/eco.log 2>&1 || (tail -30 $(ECO1)/layout/eco.log; exit 1)
	@grep -E "^eco:" $(ECO1)/layout/eco.log

# The committed frozen exceptions must be those of this run's report
eco1-frozen-check: $(ECO1)/final/gse.def eco/eco1/frozen_except.py
	python3 eco/eco1/frozen_except.py --report $(ECO1)/final/eco_report.txt --out $(ECO1)/final/frozen.toml
	@cmp -s $(ECO1)/final/frozen.toml signoff/gse_eco1_frozen.toml || \
	  { echo "eco: the frozen exceptions differ from signoff/gse_eco1_frozen.toml"; \
	    diff $(ECO1)/final/frozen.toml signoff/gse_eco1_frozen.toml | head; exit 1; }
INPUTS_eco-gds := $(ECO1)/final/gse.def scripts/gds_merge.py flow/settings.tcl
$(SIGNATURES)/eco-gds.sig: $(ECO1)/final/gse.def
$(ECO1)/final/gse.gds: $(SIGNATURES)/eco-gds.sig
	$(call run_gds,$(ECO1)/final/gse.def,$(ECO1)/final/gse.gds) > $(ECO1)/final/gds.log 2>&1 || (tail -20 $(ECO1)/final/gds.log; exit 1)
	@grep -E "^gds:" $(ECO1)/final/gds.log
INPUTS_eco-picture := $(ECO1)/final/gse.def eco/eco1/picture.tcl
$(SIGNATURES)/eco-picture.sig: $(ECO1)/final/gse.def
$(ECO1)/final/gse.png: $(SIGNATURES)/eco-picture.sig
	$(call run_picture,eco/eco1/picture.tcl) > $(ECO1)/final/picture.log 2>&1 || (tail -20 $(ECO1)/final/picture.log; exit 1)
	convert $(ECO1)/final/gse_base.png -fill red -stroke red -draw "$$(cat $(ECO1)/final/marks.txt)" $@
	convert $@ -resize 40% $(ECO1)/final/gse_small.png

# ECO picture committed with the documents
doc/images/eco1.png: $(ECO1)/final/gse.png
	cp $(ECO1)/final/gse_small.png $@

# Own checks of the ECO's layout
# The frozen scripts read the layout from build/final and the sources from rtl/, tb/ and sim/.
# The ECO's own checks run them unchanged in a folder whose build/final is the ECO's layout, whose
# build/synth is its synthesis and whose sources are the patched copy. Make is told not to remake
# those, since the base's flow would build them.
ECO1_ROOT := $(ECO1)/root
ECO1_MAKE = $(MAKE) -C $(ECO1_ROOT) -o build/final/gse.def -o build/final/gse.gds -o build/grade1/grade1.tcl \
  -o build/synth/gse.v
eco1-root: $(ECO1)/final/gse.def $(ECO1)/src/applied
	@rm -rf $(ECO1_ROOT) && mkdir -p $(ECO1_ROOT)/build
	@for item in Makefile flow scripts constraints tools eco signoff design.json designs; do \
	  ln -s $(CURDIR)/$$item $(ECO1_ROOT)/$$item; done
	@for item in rtl tb model sim tests; do ln -s $(CURDIR)/$(ECO1)/src/$$item $(ECO1_ROOT)/$$item; done
	@for item in final synth; do ln -s $(CURDIR)/$(ECO1)/$$item $(ECO1_ROOT)/build/$$item; done
	@ln -s $(CURDIR)/build/grade1 $(ECO1_ROOT)/build/grade1

# Timing of the ECO's layout after extraction at each corner, as the base's final stage times its own
eco1-timing: eco1-root
	@for corner in slow fast; do \
	  (cd $(ECO1_ROOT) && TIMING_CORNER=$$corner $(call run_layout,flow/final_timing.tcl)) > $(ECO1)/final/timing_$$corner.log 2>&1 \
	    || (tail -30 $(ECO1)/final/timing_$$corner.log; exit 1); \
	done
	@grep -h -E "^final:" $(ECO1)/final/timing_slow.log $(ECO1)/final/timing_fast.log

# Each own check of the base, on the ECO's layout and the patched sources
ECO1_CHECKS := trunk-report scan-shift four-state-check hold-cells views check-views check-floorplan-final
eco1-checks: eco1-timing
	@failed=""; \
	for check in $(ECO1_CHECKS); do \
	  case $$check in \
	    scan-shift) $(ECO1_MAKE) scan-shift NETLIST=build/final/gse.v || failed="$$failed $$check";; \
	    check-floorplan-final) python3 scripts/check_floorplan.py --def $(ECO1)/final/gse.def --settings flow/settings.tcl \
	      || failed="$$failed $$check";; \
	    *) $(ECO1_MAKE) $$check || failed="$$failed $$check";; \
	  esac; \
	done; \
	if [ -n "$$failed" ]; then echo "eco1-checks: failed:$$failed"; exit 1; fi

clean:
	rm -rf build/grade1 build/synth build/synth-by-unit build/floorplan build/place build/cts build/route build/final build/equivalence build/tests
