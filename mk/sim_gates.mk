# UNIT CLOCK GATE CHECK
# The bench is built once more with a checker bound to barbtail_dir. The checker sees the ports
# and the enables of the four unit gates, and fails an enable that is high in an idle stretch or,
# for a queue gate, while the cores of its edge have sent nothing since reset. The bench files
# and design.json stay as they are: the sign-off bench never reaches inside dut.
GATE_DIR := $(BUILD)/gate_check
GATE_FILES := tb/barbtail_gate_checker.sv tb/barbtail_gate_bind.sv
GATE_RUNS := idle oneside_south oneside_north
GATE_ARGS_idle := +test=idle +seed=2
GATE_ARGS_oneside_south := +test=oneside +side=south +seed=21
GATE_ARGS_oneside_north := +test=oneside +side=north +seed=22

# Each run must pass the bench, report no gate failure and have checked the condition that it is
# there for: idle stretches, a quiet north edge, a quiet south edge.
GATE_NEED_idle := idle
GATE_NEED_oneside_south := north
GATE_NEED_oneside_north := south

# Arguments: RTL folder, object folder.
gate_build = verilator --binary --timing -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
  --x-initial unique --x-assign unique --top-module $(BENCH_TOP) -Mdir $(2) \
  $(CELL_MODELS) $(SRAM_MODEL) $(patsubst rtl/%,$(1)/%,$(BENCH_RTL)) $(BENCH_FILES) $(GATE_FILES) \
  > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }

# Arguments: binary, log folder. Prints one line per run and leaves failed=1 behind a failure.
gate_runs = $(foreach run,$(GATE_RUNS),\
  args='$(GATE_ARGS_$(run))'; seed=$$(echo "$$args" | sed 's/.*seed=//'); log=$(2)/$(run).log; \
  $(1) $$args +verilator+rand+reset+2 +verilator+seed+$$seed +verilator+quiet +period_ns=$(BENCH_PERIOD_NS) \
    > $$log 2>&1; \
  summary=$$(grep -m1 '^GATE CHECK' $$log); \
  count=$$(echo "$$summary" | sed -n 's/.* $(GATE_NEED_$(run)) \([0-9]*\).*/\1/p'); \
  if grep -q '^GATE FAIL' $$log; then \
    echo "$(run): $$(grep -c '^GATE FAIL' $$log) gate failures, first: $$(grep -m1 '^GATE FAIL' $$log)"; failed=1; \
  elif ! grep -q '^BENCH PASS' $$log || grep -q 'BENCH FAIL\|%Error' $$log; then \
    echo "$(run): bench failed: $$(grep -m1 'BENCH FAIL\|%Error' $$log)"; failed=1; \
  elif [ -z "$$count" ] || [ "$$count" -eq 0 ]; then \
    echo "$(run): no $(GATE_NEED_$(run)) cycle checked ($$summary)"; failed=1; \
  else \
    echo "$(run): pass ($$summary)"; \
  fi;)

.PHONY: gate-check gate-check-cases

gate-check: $(BENCH_FILES) $(GATE_FILES) $(CELL_MODELS) $(BENCH_RTL) $(SRAM_MODEL)
	@mkdir -p $(GATE_DIR)
	@$(call gate_build,rtl,$(GATE_DIR)/obj)
	@failed=0; $(call gate_runs,$(GATE_DIR)/obj/V$(BENCH_TOP),$(GATE_DIR)) \
	  if [ $$failed -eq 0 ]; then echo "gate-check: PASS"; else echo "gate-check: FAIL"; exit 1; fi

# Each sed script under tests/cases/gate_check holds one unit gate enable at 1 in a copy of the
# RTL (the file is named by the script's name up to the first dot). The check must fail on each.
GATE_CASES := $(sort $(wildcard tests/cases/gate_check/*.sed))

gate-check-cases: $(addprefix gate-case-,$(notdir $(basename $(GATE_CASES))))
	@test -n "$(GATE_CASES)" || { echo "gate-check-cases: no case in tests/cases/gate_check"; exit 1; }
	@echo "gate-check-cases: the check fails on all $(words $(GATE_CASES)) cases"

gate-case-%: tests/cases/gate_check/%.sed $(BENCH_FILES) $(GATE_FILES) $(CELL_MODELS) $(BENCH_RTL) $(SRAM_MODEL)
	@dir=$(GATE_DIR)/cases/$*; file=rtl/$(firstword $(subst ., ,$*)).sv; \
	  rm -rf $$dir; mkdir -p $$dir/rtl; cp rtl/*.sv $$dir/rtl/; \
	  sed -f $< $$file > $$dir/$$file; \
	  if cmp -s $$file $$dir/$$file; then echo "gate case $*: the script does not change $$file"; exit 1; fi; \
	  $(call gate_build,$$dir/rtl,$$dir/obj); \
	  failed=0; $(call gate_runs,$$dir/obj/V$(BENCH_TOP),$$dir) \
	  if [ $$failed -eq 1 ] && grep -q '^GATE FAIL' $$dir/*.log; then \
	    echo "gate case $*: the check fails, as it must"; \
	  else \
	    echo "gate case $*: the check did not fail"; exit 1; \
	  fi
