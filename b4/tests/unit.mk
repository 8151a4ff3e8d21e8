# Unit bench of the four-bank cube against release 2.0's eight banks. The derivative's
# own sources and its memory models can be taken from elsewhere with B4_RTL and B4_SIM.
B4_UNIT := build/b4-unit
B4_RTL ?= b4/rtl
B4_SIM ?= sim
B4_UNIT_FAULTS := row-buffer-early even-row-deferred bubble-writes edge-row-subtracted \
  bank-enabled-in-reset walk-stages-held
B4_UNIT_BENCH = python3 b4/tests/cube_unit.py --command '$(call run_cube_unit,FILES,PLUSARGS)' \
  --derivative $(B4_RTL) --derivative-sim $(B4_SIM)

.PHONY: b4-unit-bench b4-unit-bench-self b4-unit-bench-fault

b4-unit-bench:
	$(B4_UNIT_BENCH) --out $(B4_UNIT)/bench

# Release 2.0 against itself
b4-unit-bench-self:
	$(B4_UNIT_BENCH) --against reference --out $(B4_UNIT)/self

# Each planted fault in a copy of the derivative must fail the bench
b4-unit-bench-fault:
	@status=0; for fault in $(B4_UNIT_FAULTS); do \
	  $(B4_UNIT_BENCH) --fault $$fault --out $(B4_UNIT)/fault-$$fault || status=1; \
	done; exit $$status
