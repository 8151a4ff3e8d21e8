# Own checks of gse on the derivative gse_b4

# Run folder
# The release's checks read the layout from build/, the sources from rtl/, tb/ and sim/ and the
# layout settings from flow/settings.tcl, all in the folder they run in, and the constraints read
# build/grade1/grade1.tcl from there. They run unchanged in build/b4-checks, a folder of links whose
# build/ takes the derivative's synthesis, placement, routed layout and Grade 1 setup, whose rtl/ is
# its source copy and whose flow/ is that of the derivative's run folder. Their own outputs go to
# build/b4-checks/build. Make is told not to remake the linked stages there, since the release's
# flow would build them.
B4_CHECKS := build/b4-checks
B4_CHECKS_MAKE = $(MAKE) -C $(B4_CHECKS) -o build/final/gse.def -o build/final/gse.gds -o build/place/gse.def \
  -o build/synth/gse.v -o build/grade1/grade1.tcl
B4_OWN_CHECKS := trunk-report scan-shift four-state-check hold-cells views check-views check-flow check-floorplan \
  check-floorplan-final equivalence
# The scan shift runs on the routed netlist, as at sign-off
B4_CHECK_ARGS_scan-shift := NETLIST=build/final/gse.v
B4_SIGNOFF_CORES ?= 8

.PHONY: b4-checks-root b4-checks $(addprefix b4-,$(B4_OWN_CHECKS)) b4-check-floorplan-faults b4-scan-shift-fault \
  b4-four-state-check-fault b4-check-trunk-report-faults b4-check-views-faults b4-signoff-800 b4-early

b4-checks-root: $(B4)/place/gse.def $(B4)/src/files.txt $(SRC)/applied b4-root
	@mkdir -p $(B4_CHECKS)/build
	@for item in Makefile b4 constraints designs design.json scripts signoff sim tests tools; do \
	  ln -sfn $(CURDIR)/$$item $(B4_CHECKS)/$$item; done
	@ln -sfn $(CURDIR) $(B4_CHECKS)/base
	@ln -sfn $(CURDIR)/$(B4_ROOT)/flow $(B4_CHECKS)/flow
	@ln -sfn $(CURDIR)/$(B4)/src/rtl $(B4_CHECKS)/rtl
	@for item in tb model; do ln -sfn $(CURDIR)/$(SRC)/$$item $(B4_CHECKS)/$$item; done
	@for stage in synth place final grade1; do ln -sfn $(CURDIR)/$(B4)/$$stage $(B4_CHECKS)/build/$$stage; done
	@for item in b4 src; do ln -sfn $(CURDIR)/build/$$item $(B4_CHECKS)/build/$$item; done

# Each check alone
$(filter-out b4-check-floorplan-final,$(addprefix b4-,$(B4_OWN_CHECKS))): b4-%: b4-checks-root
	$(B4_CHECKS_MAKE) $* $(B4_CHECK_ARGS_$*)

# The floorplan check on the routed layout, as the derivative's final stage runs it
B4_FLOORPLAN_FINAL = (cd $(B4_CHECKS) && python3 scripts/check_floorplan.py --def build/final/gse.def --settings flow/settings.tcl)
b4-check-floorplan-final: b4-checks-root $(B4)/final/gse.def
	$(B4_FLOORPLAN_FINAL)

# Every one of them. A failing check does not keep the others from running; the call fails
# afterwards and names it.
b4-checks: b4-checks-root $(B4)/final/gse.gds
	@failed=""; \
	for check in $(B4_OWN_CHECKS); do \
	  echo "== b4-checks: $$check"; \
	  case $$check in \
	    check-floorplan-final) $(B4_FLOORPLAN_FINAL) || failed="$$failed $$check";; \
	    scan-shift) $(B4_CHECKS_MAKE) $$check $(B4_CHECK_ARGS_scan-shift) || failed="$$failed $$check";; \
	    *) $(B4_CHECKS_MAKE) $$check || failed="$$failed $$check";; \
	  esac; \
	done; \
	if [ -n "$$failed" ]; then echo "b4-checks: failed:$$failed"; exit 1; fi; \
	echo "b4-checks: $(words $(B4_OWN_CHECKS)) checks passed"

# Faulted inputs, each of which must fail its check
# The release's floorplan faults name the bank master of release 2.0, so the derivative's script
# plants the same faults on its own banks.
b4-check-floorplan-faults: b4-checks-root b4/tests/floorplan_faults.py
	cd $(B4_CHECKS) && python3 b4/tests/floorplan_faults.py --def build/place/gse.def --settings flow/settings.tcl \
	  --out build/tests/floorplan

b4-scan-shift-fault: b4-checks-root
	$(B4_CHECKS_MAKE) scan-shift-fault $(B4_CHECK_ARGS_scan-shift)

b4-four-state-check-fault: b4-checks-root
	$(B4_CHECKS_MAKE) four-state-check-fault

b4-check-trunk-report-faults: b4-checks-root
	$(B4_CHECKS_MAKE) check-trunk-report-faults

b4-check-views-faults: b4-checks-root
	$(B4_CHECKS_MAKE) check-views-faults

# The 800 MHz grade on the derivative's layout: timing alone, with the core clock at 1250 ps
b4-signoff-800: $(B4)/final/gse.gds
	CORE_PERIOD_PS=1250 signoff run signoff/gse_b4.toml --only slack -j $(B4_SIGNOFF_CORES) --out build/signoff-800-b4

# Sign-off's early checks on the derivative's placed DEF
b4-early: $(B4)/place/gse.def
	signoff run signoff/gse_b4.toml --early $(B4)/place/gse.def --out build/ci/b4-early
