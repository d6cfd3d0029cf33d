# ECO 1 BENCH
# The patched bench runs every bench run and the foreign frame run at both slices. The names of
# sim.mk are read only in recipes, because that file is included after this one.
ECO_BENCH_DIR := $(ECO_DIR)/bench
ECO_BENCH_BIN := $(ECO_BENCH_DIR)/obj/Vbarbtail_dir_tb
ECO_BENCH_CASE_DIR := $(ECO_BENCH_DIR)/case
ECO_BENCH_CASE_BIN := $(ECO_BENCH_CASE_DIR)/obj/Vbarbtail_dir_tb
ECO_BENCH_ARGS_foreign := +test=foreign +seed=13
ECO_BENCH_CASE_SEED := $(patsubst +seed=%,%,$(filter +seed=%,$(ECO_BENCH_ARGS_foreign)))
ECO_BENCH_JOBS ?= 4

ECO_BENCH_RTL = $(sort $(filter %_pkg.sv,$(wildcard $(ECO_SRC)/rtl/*.sv))) \
                $(sort $(filter-out %_pkg.sv,$(wildcard $(ECO_SRC)/rtl/*.sv)))
ECO_BENCH_RUNS = $(BENCH_RUNS) foreign
ECO_BENCH_RUN_ARGS = $(filter-out +slice=%,$(or $(BENCH_ARGS_$(1)),$(ECO_BENCH_ARGS_$(1))))

# Same options as the released bench. $(1) is the build folder and $(2) the RTL list.
define ECO_BENCH_BUILD
	@test -n "$(strip $(2))" || { echo "eco bench: no RTL"; exit 1; }
	mkdir -p $(1)
	verilator --binary --timing -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
	  --x-initial unique --x-assign unique \
	  --top-module $(BENCH_TOP) -Mdir $(1)/obj \
	  $(addprefix $(ECO_SRC)/,$(CELL_MODELS) $(SRAM_MODEL)) $(2) $(addprefix $(ECO_SRC)/,$(BENCH_FILES)) \
	  > $(1)/build.log 2>&1 || { tail -40 $(1)/build.log; exit 1; }
endef

# One run, named by its test and slice: arguments are the run name, the slice and its plusargs.
# It leaves one result line in NAME.result and prints nothing.
ECO_BENCH_ONE = name=$$1.slice$$2; shift 2; seed=1; \
  for arg; do case $$arg in +seed=*) seed=$${arg\#+seed=};; esac; done; \
  log=$(ECO_BENCH_DIR)/$$name.log; start=$$(date +%s%N); \
  $(ECO_BENCH_BIN) "$$@" +verilator+rand+reset+2 +verilator+seed+$$seed +verilator+quiet \
    +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; status=$$?; \
  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
  last=$$(grep -v "^- " $$log | tail -1); \
  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] \
     && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" $$log; then \
    printf "%-22s PASS %6d ms\n" $$name $$milliseconds > $(ECO_BENCH_DIR)/$$name.result; \
  else \
    printf "%-22s FAIL %6d ms  %s\n" $$name $$milliseconds \
      "$$(grep -m1 "BENCH FAIL\|%Error" $$log)" > $(ECO_BENCH_DIR)/$$name.result; \
  fi

.PHONY: eco-bench eco-bench-build eco-bench-case

eco-bench-build: $(ECO_BENCH_BIN)

$(ECO_BENCH_BIN): $(ECO_SOURCES) mk/eco_bench.mk
	$(call ECO_BENCH_BUILD,$(ECO_BENCH_DIR),$(ECO_BENCH_RTL))

# Runs go side by side, and their lines are printed afterwards in list order.
eco-bench: $(ECO_BENCH_BIN)
	@rm -f $(ECO_BENCH_DIR)/*.result
	@start=$$(date +%s%N); \
	{ $(foreach run,$(ECO_BENCH_RUNS),$(foreach slice,0 1,echo "$(run) $(slice) $(call ECO_BENCH_RUN_ARGS,$(run)) +slice=$(slice)";)) } \
	  | xargs -P $(ECO_BENCH_JOBS) -L 1 sh -c '$(ECO_BENCH_ONE)' run; \
	milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	failed=0; count=0; \
	for name in $(foreach run,$(ECO_BENCH_RUNS),$(run).slice0 $(run).slice1); do \
	  count=$$((count + 1)); \
	  if [ -f $(ECO_BENCH_DIR)/$$name.result ]; then cat $(ECO_BENCH_DIR)/$$name.result; \
	  else printf "%-22s FAIL  no result\n" $$name; failed=$$((failed + 1)); continue; fi; \
	  grep -q " PASS " $(ECO_BENCH_DIR)/$$name.result || failed=$$((failed + 1)); \
	done; \
	echo "eco-bench: $$count runs, $$failed failed, $$milliseconds ms wall with $(ECO_BENCH_JOBS) at a time"; \
	test $$failed -eq 0

# FOREIGN RUN ON THE RELEASED RTL
# The patched bench built on the unpatched rtl/ must fail the foreign run at both slices, because
# that design still answers at 8'h20 and 8'h21.
$(ECO_BENCH_CASE_BIN): $(ECO_SOURCES) mk/eco_bench.mk $(wildcard rtl/*.sv)
	$(call ECO_BENCH_BUILD,$(ECO_BENCH_CASE_DIR),$(BENCH_RTL))

eco-bench-case: $(ECO_BENCH_CASE_BIN)
	@status=0; \
	for slice in 0 1; do \
	  log=$(ECO_BENCH_CASE_DIR)/foreign.slice$$slice.log; \
	  $(ECO_BENCH_CASE_BIN) $(ECO_BENCH_ARGS_foreign) +slice=$$slice +verilator+rand+reset+2 +verilator+seed+$(ECO_BENCH_CASE_SEED) \
	    +verilator+quiet +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  failure=$$(grep -m1 "^BENCH FAIL" $$log); \
	  if [ -n "$$failure" ] && [ "$$(grep -v "^- " $$log | tail -1)" != "BENCH PASS" ]; then \
	    echo "eco-bench-case: slice $$slice fails as it must: $$failure"; \
	  else \
	    echo "eco-bench-case: slice $$slice gives no BENCH FAIL on the released RTL: $$(tail -1 $$log)"; status=1; \
	  fi; \
	done; \
	exit $$status
