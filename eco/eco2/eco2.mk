# ECO 2 on the routed database of release 2.0, as run at commit cd947cb (release 3.0).
# The RTL change is now part of rtl/ and the layout of gse is built anew, so this file is kept
# for the record and is not included by the Makefile. At cd947cb it was part of the Makefile.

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
