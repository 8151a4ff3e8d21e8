# gse_b4, the four-bank derivative of gse, built into build/b4

B4 := build/b4
B4_ROOT := $(B4)/root
B4_SIGNATURES := $(B4)/signatures
B4_GRADE1 := $(B4)/grade1/grade1.tcl
B4_MACROS := fakeram7_256x256 fakeram_256x64 fakeram7_128x64

# Scripts of a stage: the derivative's own where b4/flow/ has one, else the release's
b4_script = $(firstword $(wildcard b4/flow/$(1)) flow/$(1))
B4_SCRIPTS := $(sort $(notdir $(wildcard flow/*.tcl b4/flow/*.tcl)))
B4_SETTINGS := $(call b4_script,settings.tcl) flow/settings.tcl $(B4_GRADE1) $(CONSTRAINTS)

# Sources
# The changed modules of the derivative come first, and the release's file of each is left out.
B4_RTL_OWN := $(sort $(wildcard b4/rtl/*.sv))
B4_RTL_BASE := $(filter-out $(notdir $(B4_RTL_OWN)),$(notdir $(RTL_FILES)))
B4_RTL_FILES := $(notdir $(B4_RTL_OWN)) $(B4_RTL_BASE)

.PHONY: b4-root b4-grade1 b4-sources b4-synth b4-synth-by-unit b4-floorplan b4-place b4-congestion b4-cts \
  b4-route b4-eco b4-final b4-gds b4-picture b4-clean

$(B4_SIGNATURES)/%.sig: FORCE
	@mkdir -p $(B4_SIGNATURES)
	@sha256sum $(B4_INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Run folder
# The release's scripts under flow/ read build/ and flow/settings.tcl from the folder they run in.
# Every stage therefore runs in build/b4/root, whose build/ is build/b4 and whose flow/ takes each
# script from b4/flow/ where the derivative has one, and else from flow/. The release's settings are
# reached there as base/flow/settings.tcl. The folder holds links only and is made again each time.
b4-root:
	@mkdir -p $(B4_ROOT)/flow
	@for item in constraints tools scripts; do ln -sfn $(CURDIR)/$$item $(B4_ROOT)/$$item; done
	@ln -sfn $(CURDIR) $(B4_ROOT)/base
	@ln -sfn $(CURDIR)/$(B4) $(B4_ROOT)/build
	@rm -f $(B4_ROOT)/flow/*.tcl
	@for script in $(B4_SCRIPTS); do \
	  if [ -f b4/flow/$$script ]; then folder=b4/flow; else folder=flow; fi; \
	  ln -s $(CURDIR)/$$folder/$$script $(B4_ROOT)/flow/$$script; \
	done

# Stages in the run folder
run_b4_synthesis = (cd $(B4_ROOT) && $(call run_synthesis,$(1),$(2)))
run_b4_layout = (cd $(B4_ROOT) && $(call run_layout,$(1)))

# Grade 1 setup with the derivative's macros
b4-grade1: $(B4_GRADE1)
B4_INPUTS_grade1 := scripts/grade1.py
$(B4_GRADE1): $(B4_SIGNATURES)/grade1.sig
	python3 scripts/grade1.py --out $@ --macros $(B4_MACROS)

# Sources: the release's RTL, with the derivative's modules in place of the ones they replace
b4-sources: $(B4)/src/files.txt
B4_INPUTS_sources := $(B4_RTL_OWN) $(addprefix rtl/,$(B4_RTL_BASE))
$(B4)/src/files.txt: $(B4_SIGNATURES)/sources.sig
	@if [ -z "$(B4_RTL_OWN)" ]; then echo "b4-sources: no sources of the derivative in b4/rtl"; exit 1; fi
	@rm -rf $(B4)/src && mkdir -p $(B4)/src/rtl
	cp $(B4_RTL_OWN) $(addprefix rtl/,$(B4_RTL_BASE)) $(B4)/src/rtl/
	@duplicates=$$(cat $(B4)/src/rtl/*.sv | sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' | sort | uniq -d); \
	  if [ -n "$$duplicates" ]; then echo "b4-sources: modules defined twice: $$duplicates"; exit 1; fi
	@echo $(B4_RTL_FILES) | tr ' ' '\n' > $@
	@echo "b4-sources: $(words $(B4_RTL_OWN)) files of the derivative, $(words $(B4_RTL_BASE)) of the release"

# Synthesis with the release's script, constraints and settings
b4-synth: $(B4)/synth/gse.v
B4_INPUTS_synth := $(B4)/src/files.txt $(addprefix $(B4)/src/rtl/,$(B4_RTL_FILES)) $(CONSTRAINTS) tools/synth.tcl $(B4_GRADE1)
$(B4_SIGNATURES)/synth.sig: $(B4)/src/files.txt $(B4_GRADE1)
$(B4)/synth/gse.v: $(B4_SIGNATURES)/synth.sig | b4-root
	@rm -rf $(B4)/synth && mkdir -p $(B4)/synth/rtl
	cp $(addprefix $(B4)/src/rtl/,$(B4_RTL_FILES)) $(B4)/synth/rtl/
	$(call run_b4_synthesis,build/synth,$(addprefix $(CURDIR)/$(B4)/synth/rtl/,$(B4_RTL_FILES))) > $(B4)/synth/synth.log 2>&1 \
	  || (tail -20 $(B4)/synth/synth.log; exit 1)
	@grep -E "^(cells|registers|area|worst slack)" $(B4)/synth/synth.log

# Cells by unit, from a second run that keeps every module
b4-synth-by-unit: $(B4)/synth-by-unit/cells_by_module.txt
$(B4)/synth-by-unit/cells_by_module.txt: $(B4_SIGNATURES)/synth.sig | b4-root
	@rm -rf $(B4)/synth-by-unit && mkdir -p $(B4)/synth-by-unit
	export SYNTH_BY_UNIT=1; $(call run_b4_synthesis,build/synth-by-unit,$(addprefix $(CURDIR)/$(B4)/src/rtl/,$(B4_RTL_FILES))) \
	  > $(B4)/synth-by-unit/synth.log 2>&1 || (tail -20 $(B4)/synth-by-unit/synth.log; exit 1)

# Floorplan, power grid, pins and scan swap
b4-floorplan: $(B4)/floorplan/gse.def
B4_INPUTS_floorplan := $(B4)/synth/gse.v $(foreach script,floorplan.tcl floorplan_places.tcl pdn.tcl strap_pairs.tcl scan_swap.tcl,$(call b4_script,$(script))) $(B4_SETTINGS)
$(B4_SIGNATURES)/floorplan.sig: $(B4)/synth/gse.v $(B4_GRADE1)
$(B4)/floorplan/gse.def: $(B4_SIGNATURES)/floorplan.sig | b4-root
	@mkdir -p $(B4)/floorplan
	$(call run_b4_layout,flow/floorplan.tcl) > $(B4)/floorplan/floorplan.log 2>&1 || (tail -30 $(B4)/floorplan/floorplan.log; exit 1)
	@grep -E "^(floorplan|scan swap):" $(B4)/floorplan/floorplan.log

# Global placement, scan stitch, repair, spares and detailed placement
b4-place: $(B4)/place/gse.def
B4_INPUTS_place := $(B4)/floorplan/gse.def tools/layout_hooks.tcl \
  $(foreach script,place.tcl spares.tcl scan_common.tcl scan_stitch.tcl,$(call b4_script,$(script))) $(B4_SETTINGS)
$(B4_SIGNATURES)/place.sig: $(B4)/floorplan/gse.def $(B4_GRADE1)
$(B4)/place/gse.def: $(B4_SIGNATURES)/place.sig | b4-root
	@mkdir -p $(B4)/place
	$(call run_b4_layout,flow/place.tcl) > $(B4)/place/place.log 2>&1 || (tail -30 $(B4)/place/place.log; exit 1)
	@grep -E "^(place|scan stitch|spares):" $(B4)/place/place.log

# Trial global route of the placed design, for the congestion map that sizes the channel
b4-congestion: $(B4)/place/congestion.txt
B4_INPUTS_congestion := $(B4)/place/gse.def $(call b4_script,congestion.tcl) tools/layout_hooks.tcl $(B4_SETTINGS)
$(B4_SIGNATURES)/congestion.sig: $(B4)/place/gse.def $(B4_GRADE1)
$(B4)/place/congestion.txt: $(B4_SIGNATURES)/congestion.sig | b4-root
	@rm -f $@
	$(call run_b4_layout,flow/congestion.tcl) > $(B4)/place/congestion.log 2>&1 || (tail -30 $(B4)/place/congestion.log; exit 1)
	@grep -E "^congestion:" $(B4)/place/congestion.log | tee $@

# Clock tree, scan_en tree, scan chains along the tree and repair behind the tree
b4-cts: $(B4)/cts/gse.def
B4_INPUTS_cts := $(B4)/place/gse.def tools/layout_hooks.tcl \
  $(foreach script,cts.tcl clock_taps.tcl scan_tree.tcl scan_common.tcl scan_restitch.tcl,$(call b4_script,$(script))) $(B4_SETTINGS)
$(B4_SIGNATURES)/cts.sig: $(B4)/place/gse.def $(B4_GRADE1)
$(B4)/cts/gse.def: $(B4_SIGNATURES)/cts.sig | b4-root
	@mkdir -p $(B4)/cts
	$(call run_b4_layout,flow/cts.tcl) > $(B4)/cts/cts.log 2>&1 || (tail -30 $(B4)/cts/cts.log; exit 1)
	@grep -E "^(cts|scan tree|scan restitch):" $(B4)/cts/cts.log

# Global and detailed routing, repair on global routes, fill
b4-route: $(B4)/route/gse.def
B4_INPUTS_route := $(B4)/cts/gse.def tools/layout_hooks.tcl $(foreach script,route.tcl clock_levels.tcl,$(call b4_script,$(script))) $(B4_SETTINGS)
$(B4_SIGNATURES)/route.sig: $(B4)/cts/gse.def $(B4_GRADE1)
$(B4)/route/gse.def: $(B4_SIGNATURES)/route.sig | b4-root
	@mkdir -p $(B4)/route
	$(call run_b4_layout,flow/route.tcl) > $(B4)/route/route.log 2>&1 || (tail -30 $(B4)/route/route.log; exit 1)
	@grep -E "^route:" $(B4)/route/route.log

# Clock slew repair on the routed database
b4-eco: $(B4)/eco/gse.def
B4_INPUTS_eco := $(B4)/route/gse.def tools/layout_hooks.tcl $(foreach script,clock_slew.tcl clock_levels.tcl,$(call b4_script,$(script))) $(B4_SETTINGS)
$(B4_SIGNATURES)/eco.sig: $(B4)/route/gse.def $(B4_GRADE1)
$(B4)/eco/gse.def: $(B4_SIGNATURES)/eco.sig | b4-root
	@mkdir -p $(B4)/eco
	$(call run_b4_layout,flow/clock_slew.tcl) > $(B4)/eco/eco.log 2>&1 || (tail -30 $(B4)/eco/eco.log; exit 1)
	@grep -E "^eco:" $(B4)/eco/eco.log

# Final checks, timing after extraction at each corner and the floorplan check
b4-final: $(B4)/final/gse.def
B4_INPUTS_final := $(B4)/eco/gse.def $(foreach script,final.tcl final_timing.tcl,$(call b4_script,$(script))) \
  scripts/check_floorplan.py $(B4_SETTINGS)
$(B4_SIGNATURES)/final.sig: $(B4)/eco/gse.def $(B4_GRADE1)
$(B4)/final/gse.def: $(B4_SIGNATURES)/final.sig | b4-root
	@mkdir -p $(B4)/final
	$(call run_b4_layout,flow/final.tcl) > $(B4)/final/final.log 2>&1 || (tail -30 $(B4)/final/final.log; exit 1)
	@for corner in slow fast; do \
	  (export TIMING_CORNER=$$corner; $(call run_b4_layout,flow/final_timing.tcl)) > $(B4)/final/timing_$$corner.log 2>&1 \
	    || (tail -30 $(B4)/final/timing_$$corner.log; exit 1); \
	done
	@grep -h -E "^final:" $(B4)/final/final.log $(B4)/final/timing_slow.log $(B4)/final/timing_fast.log
	(cd $(B4_ROOT) && python3 scripts/check_floorplan.py --def build/final/gse.def --settings flow/settings.tcl) \
	  > $(B4)/final/check_floorplan.log || (cat $(B4)/final/check_floorplan.log; exit 1)
	@grep -E "keep-out|bank|check_floorplan" $(B4)/final/check_floorplan.log

# GDS merge of the routed DEF with the cells' layouts
b4-gds: $(B4)/final/gse.gds
B4_INPUTS_gds := $(B4)/final/gse.def scripts/gds_merge.py $(B4_SETTINGS)
$(B4_SIGNATURES)/gds.sig: $(B4)/final/gse.def
$(B4)/final/gse.gds: $(B4_SIGNATURES)/gds.sig | b4-root
	(cd $(B4_ROOT) && $(call run_gds,build/final/gse.def,build/final/gse.gds)) > $(B4)/final/gds.log 2>&1 || (tail -20 $(B4)/final/gds.log; exit 1)
	@grep -E "^gds:" $(B4)/final/gds.log

# Pictures of the placed design, with the congestion of its trial global route beside it
b4-picture: $(B4)/place/gse.png $(B4)/place/congestion.png
B4_INPUTS_picture := $(B4)/place/gse.def $(call b4_script,picture.tcl) $(call b4_script,congestion_picture.tcl)
$(B4_SIGNATURES)/picture.sig: $(B4)/place/gse.def
$(B4)/place/gse.png $(B4)/place/congestion.png &: $(B4_SIGNATURES)/picture.sig | b4-root
	(cd $(B4_ROOT) && $(call run_picture,flow/picture.tcl)) > $(B4)/place/picture.log 2>&1 || (tail -20 $(B4)/place/picture.log; exit 1)
	(cd $(B4_ROOT) && $(call run_picture,flow/congestion_picture.tcl)) > $(B4)/place/congestion_picture.log 2>&1 \
	  || (tail -20 $(B4)/place/congestion_picture.log; exit 1)
	convert $(B4)/place/gse.png -resize 40% $(B4)/place/gse_small.png

b4-clean:
	rm -rf $(B4)
