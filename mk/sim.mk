# BENCH
# The bench builds in Verilator and runs once per entry of BENCH_RUNS, each with its own plusargs
# and the core clock period added last. The library cells in the RTL wrappers come from
# tb/barbtail_cell_models.sv, not from the kit's Verilog: Verilator evaluates the kit's sequential
# primitives in the same step as their clock edge and drops their unit delay, so an RTL register
# that samples a synchronizer output takes the new value and the ring's toggle handshake never
# loads. Sign-off brings its own cell models, so the cell file is not one of the bench files.
BENCH_DIR := $(BUILD)/bench
BENCH_TOP := barbtail_dir_tb
BENCH_FILES := tb/barbtail_bench_pkg.sv tb/barbtail_report.sv model/barbtail_dir_model.sv \
               tb/barbtail_l2_model.sv tb/barbtail_core_model.sv tb/barbtail_dir_tb.sv
BENCH_RTL ?= $(sort $(filter %_pkg.sv,$(wildcard rtl/*.sv))) $(sort $(filter-out %_pkg.sv,$(wildcard rtl/*.sv)))
SRAM_MODEL ?= model/sky130_sram_2kbyte_1rw1r_32x512_8.v
CELL_MODELS := tb/barbtail_cell_models.sv
BENCH_PERIOD_NS := 12.82
BENCH_THREADS ?= 4

# The first twelve are the sign-off bench's runs in design.json, which allows no more. Sign-off
# sees the foreign node frames only at the start of ring, at slice 1, so they also run here alone
# at both slice values.
BENCH_RUNS := workload stress idle latency resets backpressure review misstime ring ecc \
              testmode replays foreign_slice0 foreign_slice1
BENCH_ARGS_workload := +test=workload +seed=1 +slice=1
BENCH_ARGS_stress := +test=stress +seed=10
BENCH_ARGS_idle := +test=idle +seed=2
BENCH_ARGS_latency := +test=latency +seed=3
BENCH_ARGS_resets := +test=resets +seed=4
BENCH_ARGS_backpressure := +test=backpressure +seed=5
BENCH_ARGS_review := +test=review +seed=6
BENCH_ARGS_misstime := +test=misstime +seed=7
BENCH_ARGS_ring := +test=ring +seed=8 +slice=1
BENCH_ARGS_ecc := +test=ecc +seed=9 +slice=1
BENCH_ARGS_testmode := +test=testmode +seed=11
BENCH_ARGS_replays := +test=replays +seed=12
BENCH_ARGS_foreign_slice0 := +test=foreign +slice=0 +seed=13
BENCH_ARGS_foreign_slice1 := +test=foreign +slice=1 +seed=13
BENCH_SELECT ?= $(BENCH_RUNS)

BENCH_BIN := $(BENCH_DIR)/obj/V$(BENCH_TOP)

# RING RESET BENCH
# A top of its own for the ring resets, on the bench's RTL list, cell models and SRAM model. Its
# runs follow the bench's runs in make bench (RING_RESET_SELECT), with the same pass rule.
RING_RESET_DIR := $(BUILD)/bench_ring_reset
RING_RESET_TOP := ring_reset_tb
RING_RESET_FILES := tb/barbtail_bench_pkg.sv tb/barbtail_report.sv tb/ring_reset_tb.sv
RING_RESET_BIN := $(RING_RESET_DIR)/obj/V$(RING_RESET_TOP)
RING_RESET_RUNS := ring_counts ring_reset_skew core_reset_skew core_reset_copies testmode_ring_reset
RING_RESET_ARGS_ring_counts := +test=ring_counts +seed=21
RING_RESET_ARGS_ring_reset_skew := +test=ring_reset_skew +seed=22
RING_RESET_ARGS_core_reset_skew := +test=core_reset_skew +seed=23
RING_RESET_ARGS_core_reset_copies := +test=core_reset_copies +seed=24
RING_RESET_ARGS_testmode_ring_reset := +test=testmode_ring_reset +seed=25
RING_RESET_SELECT ?= $(RING_RESET_RUNS)

$(BENCH_BIN): $(BENCH_FILES) $(CELL_MODELS) $(BENCH_RTL) $(SRAM_MODEL) mk/sim.mk
	@test -n "$(BENCH_RTL)" || { echo "bench: no RTL in rtl/"; exit 1; }
	@test -f $(SRAM_MODEL) || { echo "bench: SRAM model $(SRAM_MODEL) is missing"; exit 1; }
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
	  --x-initial unique --x-assign unique \
	  --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/obj \
	  $(CELL_MODELS) $(SRAM_MODEL) $(BENCH_RTL) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -40 $(BENCH_DIR)/build.log; exit 1; }

# A run passes only when its last line is BENCH PASS and no line reports a failure. The design
# starts from random register values, as it does at gate level.
bench_one = run=$(1); args='$(BENCH_ARGS_$(1))'; seed=$${args\#\#*seed=}; \
  start=$$(date +%s%N); \
  $(BENCH_BIN) $$args +verilator+rand+reset+2 +verilator+seed+$$seed +verilator+quiet \
    +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$$run.log 2>&1; status=$$?; \
  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
  last=$$(grep -v '^- ' $(BENCH_DIR)/$$run.log | tail -1); \
  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] \
     && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' $(BENCH_DIR)/$$run.log; then \
    printf '%-14s PASS %6d ms\n' $$run $$milliseconds; \
  else \
    printf '%-14s FAIL %6d ms  %s\n' $$run $$milliseconds \
      "$$(grep -m1 'BENCH FAIL\|%Error' $(BENCH_DIR)/$$run.log)"; failed=1; \
  fi;

.PHONY: bench bench-build
bench-build: $(BENCH_BIN)

bench: $(BENCH_BIN) $(RING_RESET_BIN)
	@test -z "$(filter-out $(BENCH_RUNS),$(BENCH_SELECT))" || { echo "bench: unknown run $(filter-out $(BENCH_RUNS),$(BENCH_SELECT))"; exit 1; }
	@failed=0; $(foreach run,$(BENCH_SELECT),$(call bench_one,$(run))) \
	  $(foreach run,$(RING_RESET_SELECT),$(call ring_reset_one,$(run))) exit $$failed

# SLICE STRAP CASE
# The bench must fail when slice_id changes while the resets are released.
STRAP_CASE := tests/cases/bench_strap_flip.args

.PHONY: bench-strap-case
bench-strap-case: $(BENCH_BIN)
	@$(BENCH_BIN) $$(cat $(STRAP_CASE)) +verilator+quiet +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/strap_case.log 2>&1; \
	  if grep -q '^BENCH FAIL.*slice strap' $(BENCH_DIR)/strap_case.log; then \
	    echo "bench-strap-case: fails as it must: $$(grep -m1 'slice strap' $(BENCH_DIR)/strap_case.log)"; \
	  else \
	    echo "bench-strap-case: the strap change was not caught"; exit 1; \
	  fi

# FOREIGN NODE CASE
# The bench is built on a copy of the RTL whose ring node answers at 8'h20 and 8'h21 again, the
# address of another block on the ring. The foreign run must fail at both slice values, and its
# first failure must be a frame for the other block that the slice changed on its way. The edit
# names its RTL file up to the first dot of its own name.
FOREIGN_CASE_EDIT ?= tests/cases/bench_foreign/barbtail_ring_node.base_20.sed
FOREIGN_CASE_DIR := $(BENCH_DIR)/foreign_case
FOREIGN_CASE_FILE := rtl/$(firstword $(subst ., ,$(notdir $(FOREIGN_CASE_EDIT)))).sv
FOREIGN_CASE_BIN := $(FOREIGN_CASE_DIR)/obj/V$(BENCH_TOP)

.PHONY: bench-foreign-case
bench-foreign-case: $(FOREIGN_CASE_EDIT) $(BENCH_FILES) $(CELL_MODELS) $(BENCH_RTL) $(SRAM_MODEL)
	@rm -rf $(FOREIGN_CASE_DIR)
	@mkdir -p $(FOREIGN_CASE_DIR)/rtl
	@cp rtl/*.sv $(FOREIGN_CASE_DIR)/rtl/
	@sed -f $(FOREIGN_CASE_EDIT) $(FOREIGN_CASE_FILE) > $(FOREIGN_CASE_DIR)/$(FOREIGN_CASE_FILE)
	@! cmp -s $(FOREIGN_CASE_FILE) $(FOREIGN_CASE_DIR)/$(FOREIGN_CASE_FILE) \
	  || { echo "bench-foreign-case: $(FOREIGN_CASE_EDIT) does not change $(FOREIGN_CASE_FILE)"; exit 1; }
	@diff $(FOREIGN_CASE_FILE) $(FOREIGN_CASE_DIR)/$(FOREIGN_CASE_FILE) | sed -n 's/^> *//p'
	@verilator --binary --timing -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
	  --x-initial unique --x-assign unique --top-module $(BENCH_TOP) -Mdir $(FOREIGN_CASE_DIR)/obj \
	  $(CELL_MODELS) $(SRAM_MODEL) $(patsubst rtl/%,$(FOREIGN_CASE_DIR)/rtl/%,$(BENCH_RTL)) $(BENCH_FILES) \
	  > $(FOREIGN_CASE_DIR)/build.log 2>&1 || { tail -40 $(FOREIGN_CASE_DIR)/build.log; exit 1; }
	@status=0; \
	for run in foreign_slice0 foreign_slice1; do \
	  case $$run in foreign_slice0) args='$(BENCH_ARGS_foreign_slice0)';; foreign_slice1) args='$(BENCH_ARGS_foreign_slice1)';; esac; \
	  seed=$${args##*seed=}; log=$(FOREIGN_CASE_DIR)/$$run.log; \
	  $(FOREIGN_CASE_BIN) $$args +verilator+rand+reset+2 +verilator+seed+$$seed +verilator+quiet \
	    +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  failure=$$(grep -m1 '^BENCH FAIL\|%Error' $$log); \
	  if echo "$$failure" | grep -q '^BENCH FAIL cycle [0-9]*: ring beat 0x[0-9a-f]* passed on as' \
	     && [ "$$(grep -v '^- ' $$log | tail -1)" != "BENCH PASS" ]; then \
	    echo "bench-foreign-case: $$run fails as it must: $$failure ($$(grep -c '^BENCH FAIL' $$log) failures)"; \
	  else \
	    echo "bench-foreign-case: $$run does not fail on a changed foreign frame: $${failure:-$$(grep -v '^- ' $$log | tail -1)}"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# ONE-HOT POINTER CASE
# The bench is built on a copy of the RTL whose ingress read pointer leaves reset with two bits
# set. The run must stop on the pointer assertion of the ingress and on nothing before it.
ONE_HOT_CASE_EDIT ?= tests/cases/bench_one_hot/reset_two_bits.sed
ONE_HOT_CASE_RUN ?= workload
ONE_HOT_CASE_DIR := $(BENCH_DIR)/one_hot_case
ONE_HOT_CASE_FILE := rtl/barbtail_ingress.sv
ONE_HOT_CASE_BIN := $(ONE_HOT_CASE_DIR)/obj/V$(BENCH_TOP)

.PHONY: bench-one-hot-case
bench-one-hot-case: $(ONE_HOT_CASE_EDIT) $(BENCH_FILES) $(CELL_MODELS) $(BENCH_RTL) $(SRAM_MODEL)
	@test -n "$(BENCH_ARGS_$(ONE_HOT_CASE_RUN))" || { echo "bench-one-hot-case: unknown run $(ONE_HOT_CASE_RUN)"; exit 1; }
	@rm -rf $(ONE_HOT_CASE_DIR)
	@mkdir -p $(ONE_HOT_CASE_DIR)/rtl
	@cp rtl/*.sv $(ONE_HOT_CASE_DIR)/rtl/
	@sed -f $(ONE_HOT_CASE_EDIT) $(ONE_HOT_CASE_FILE) > $(ONE_HOT_CASE_DIR)/$(ONE_HOT_CASE_FILE)
	@! cmp -s $(ONE_HOT_CASE_FILE) $(ONE_HOT_CASE_DIR)/$(ONE_HOT_CASE_FILE) \
	  || { echo "bench-one-hot-case: $(ONE_HOT_CASE_EDIT) does not change $(ONE_HOT_CASE_FILE)"; exit 1; }
	@diff $(ONE_HOT_CASE_FILE) $(ONE_HOT_CASE_DIR)/$(ONE_HOT_CASE_FILE) | sed -n 's/^> *//p'
	@verilator --binary --timing -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
	  --x-initial unique --x-assign unique --top-module $(BENCH_TOP) -Mdir $(ONE_HOT_CASE_DIR)/obj \
	  $(CELL_MODELS) $(SRAM_MODEL) $(patsubst rtl/%,$(ONE_HOT_CASE_DIR)/rtl/%,$(BENCH_RTL)) $(BENCH_FILES) \
	  > $(ONE_HOT_CASE_DIR)/build.log 2>&1 || { tail -40 $(ONE_HOT_CASE_DIR)/build.log; exit 1; }
	@args='$(BENCH_ARGS_$(ONE_HOT_CASE_RUN))'; seed=$${args##*seed=}; log=$(ONE_HOT_CASE_DIR)/$(ONE_HOT_CASE_RUN).log; \
	  $(ONE_HOT_CASE_BIN) $$args +verilator+rand+reset+2 +verilator+seed+$$seed +verilator+quiet \
	    +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; status=$$?; \
	  failure=$$(grep -m1 '^BENCH FAIL\|%Error' $$log); \
	  if [ $$status -ne 0 ] \
	     && echo "$$failure" | grep -q 'Assertion failed in .*\.u_ingress\.read_slot_one_hot: ingress read_slot [01]* is not one-hot$$'; then \
	    echo "bench-one-hot-case: $(ONE_HOT_CASE_RUN) fails as it must: $$failure"; \
	  else \
	    echo "bench-one-hot-case: $(ONE_HOT_CASE_RUN) does not stop on the pointer assertion: $${failure:-$$(grep -v '^- ' $$log | tail -1)}"; \
	    exit 1; \
	  fi

# PLANTED FAULTS
# Each line of tests/cases/bench_faults.txt names a run, an RTL file and a sed edit that breaks the
# design. The edit is applied to a copy of rtl/, and the named run must fail on it.
BENCH_FAULTS := tests/cases/bench_faults.txt
close_paren := )
bench_args_case = case $$run in $(foreach name,$(BENCH_RUNS),$(name)$(close_paren) args='$(BENCH_ARGS_$(name))';;) esac;

.PHONY: bench-faults
bench-faults: $(BENCH_FAULTS)
	@status=0; number=0; \
	while read -r run file edit; do \
	  number=$$((number + 1)); dir=$(BENCH_DIR)/faults/$$number; \
	  rm -rf $$dir; mkdir -p $$dir/rtl; cp rtl/*.sv $$dir/rtl/; \
	  sed -e "$$edit" $$file > $$dir/$$file; \
	  if cmp -s $$file $$dir/$$file; then echo "fault $$number: edit does not apply to $$file"; status=1; continue; fi; \
	  verilator --binary --timing -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
	    --x-initial unique --x-assign unique --top-module $(BENCH_TOP) -Mdir $$dir/obj \
	    $(CELL_MODELS) $(SRAM_MODEL) $(patsubst rtl/%,$$dir/rtl/%,$(BENCH_RTL)) $(BENCH_FILES) \
	    > $$dir/build.log 2>&1 || { echo "fault $$number: build failed"; status=1; continue; }; \
	  args=''; $(call bench_args_case) \
	  $$dir/obj/V$(BENCH_TOP) $$args +verilator+quiet +period_ns=$(BENCH_PERIOD_NS) > $$dir/$$run.log 2>&1; \
	  if [ "$$(grep -v '^- ' $$dir/$$run.log | tail -1)" = "BENCH PASS" ]; then \
	    echo "fault $$number ($$file): run $$run still passes"; status=1; \
	  else \
	    echo "fault $$number ($$file): run $$run fails: $$(grep -m1 'BENCH FAIL' $$dir/$$run.log)"; \
	  fi; \
	done < $(BENCH_FAULTS); \
	exit $$status

ring_reset_build = verilator --binary --timing -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
  --x-initial unique --x-assign unique --top-module $(RING_RESET_TOP) -Mdir $(1)/obj \
  $(CELL_MODELS) $(SRAM_MODEL) $(2) $(RING_RESET_FILES) > $(1)/build.log 2>&1 \
  || { tail -40 $(1)/build.log; exit 1; }

$(RING_RESET_BIN): $(RING_RESET_FILES) $(CELL_MODELS) $(BENCH_RTL) $(SRAM_MODEL) mk/sim.mk
	@test -n "$(BENCH_RTL)" || { echo "bench-ring-reset: no RTL in rtl/"; exit 1; }
	mkdir -p $(RING_RESET_DIR)
	$(call ring_reset_build,$(RING_RESET_DIR),$(BENCH_RTL))

# One run of the binary in directory $(2), leaving its log, first failure and last line.
ring_reset_run = run=$(1); args='$(RING_RESET_ARGS_$(1))'; seed=$${args\#\#*seed=}; log=$(2)/$$run.log; \
  start=$$(date +%s%N); \
  $(2)/obj/V$(RING_RESET_TOP) $$args +verilator+rand+reset+2 +verilator+seed+$$seed +verilator+quiet > $$log 2>&1; status=$$?; \
  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
  last=$$(grep -v '^- ' $$log | tail -1); \
  failure=$$(grep -m1 'BENCH FAIL\|%Error\|Assertion failed' $$log);

ring_reset_one = $(call ring_reset_run,$(1),$(RING_RESET_DIR)) \
  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && [ -z "$$failure" ]; then \
    printf '%-14s PASS %6d ms\n' $$run $$milliseconds; \
  else \
    printf '%-14s FAIL %6d ms  %s\n' $$run $$milliseconds "$$failure"; failed=1; \
  fi;

.PHONY: bench-ring-reset
bench-ring-reset: $(RING_RESET_BIN)
	@failed=0; $(foreach run,$(RING_RESET_RUNS),$(call ring_reset_one,$(run))) exit $$failed

# RELEASED RING CASE
# The ring reset top is built on a copy of rtl/ with the released ring restored by the patch, which
# also deletes two files that the released RTL does not have. Each run written for the released
# ring must fail, and its first failure must be the fault that it was written for.
# RING_RESET_CASE_PATCH=no leaves the copy as rtl/ is, and the case must then fail.
RING_RESET_PATCH := tests/cases/ring_reset/released_ring.patch
RING_RESET_CASE_RUNS := ring_counts ring_reset_skew core_reset_skew
RING_RESET_CASE_PATCH ?= yes
RING_RESET_CASE_DIR := $(RING_RESET_DIR)/released_case
RING_RESET_FAILURE_ring_counts := ^BENCH FAIL cycle [0-9]*: register 0x12 reads 0 in the first frame after a ring reset, expected 5$$
RING_RESET_FAILURE_ring_reset_skew := ^BENCH FAIL cycle [0-9]*: inject_valid pulsed at [0-9.]* ns, after ring_rst_n fell$$
RING_RESET_FAILURE_core_reset_skew := ^BENCH FAIL cycle [0-9]*: INJECT command taken at the ring edge at [0-9.]* ns with program_request held at 0$$

ring_reset_expect = $(call ring_reset_run,$(1),$(RING_RESET_CASE_DIR)) \
  if [ "$$last" != "BENCH PASS" ] && echo "$$failure" | grep -q '$(RING_RESET_FAILURE_$(1))'; then \
    echo "bench-ring-reset-case: $$run fails as it must ($$milliseconds ms): $$failure"; \
  else \
    echo "bench-ring-reset-case: $$run does not fail on its fault: $${failure:-$$last}"; status=1; \
  fi;

.PHONY: bench-ring-reset-case
bench-ring-reset-case: $(RING_RESET_PATCH) $(RING_RESET_FILES) $(CELL_MODELS) $(BENCH_RTL) $(SRAM_MODEL)
	@rm -rf $(RING_RESET_CASE_DIR)
	@mkdir -p $(RING_RESET_CASE_DIR)
	@cp -r rtl $(RING_RESET_CASE_DIR)/
	@if [ "$(RING_RESET_CASE_PATCH)" = yes ]; then \
	  patch -s -p1 -d $(RING_RESET_CASE_DIR) < $(RING_RESET_PATCH) || exit 1; \
	else \
	  echo "bench-ring-reset-case: the copy of rtl/ is not patched"; \
	fi
	@rtl="$$(ls $(RING_RESET_CASE_DIR)/rtl/*_pkg.sv) $$(ls $(RING_RESET_CASE_DIR)/rtl/*.sv | grep -v '_pkg\.sv$$')"; \
	  $(call ring_reset_build,$(RING_RESET_CASE_DIR),$$rtl)
	@status=0; $(foreach run,$(RING_RESET_CASE_RUNS),$(call ring_reset_expect,$(run))) exit $$status

# RING RESET FAULTS
# Each line of tests/cases/ring_reset_faults.txt names a ring reset run, an RTL file and a sed edit.
# The ring reset top is built on a copy of rtl/ with the edit, and the run must fail on it.
RING_RESET_FAULTS := tests/cases/ring_reset_faults.txt
RING_RESET_FAULTS_DIR := $(RING_RESET_DIR)/faults
ring_reset_args_case = case $$run in $(foreach name,$(RING_RESET_RUNS),$(name)$(close_paren) args='$(RING_RESET_ARGS_$(name))';;) esac;

.PHONY: bench-ring-reset-faults
bench-ring-reset-faults: $(RING_RESET_FAULTS) $(RING_RESET_FILES) $(CELL_MODELS) $(BENCH_RTL) $(SRAM_MODEL)
	@status=0; number=0; \
	while read -r run file edit; do \
	  number=$$((number + 1)); dir=$(RING_RESET_FAULTS_DIR)/$$number; \
	  args=''; $(call ring_reset_args_case) \
	  if [ -z "$$args" ]; then echo "fault $$number: unknown run $$run"; status=1; continue; fi; \
	  rm -rf $$dir; mkdir -p $$dir/rtl; cp rtl/*.sv $$dir/rtl/; \
	  sed -e "$$edit" $$file > $$dir/$$file; \
	  if cmp -s $$file $$dir/$$file; then echo "fault $$number: edit does not change $$file"; status=1; continue; fi; \
	  ( $(call ring_reset_build,$$dir,$(patsubst rtl/%,$$dir/rtl/%,$(BENCH_RTL))) ) \
	    || { echo "fault $$number: build failed"; status=1; continue; }; \
	  seed=$${args##*seed=}; log=$$dir/$$run.log; start=$$(date +%s%N); \
	  $$dir/obj/V$(RING_RESET_TOP) $$args +verilator+rand+reset+2 +verilator+seed+$$seed +verilator+quiet \
	    > $$log 2>&1 < /dev/null; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  failure=$$(grep -m1 'BENCH FAIL\|%Error\|Assertion failed' $$log); \
	  if [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ] && [ -z "$$failure" ]; then \
	    echo "fault $$number ($$file): run $$run still passes ($$milliseconds ms)"; status=1; \
	  else \
	    echo "fault $$number ($$file): run $$run fails ($$milliseconds ms): $$failure"; \
	  fi; \
	done < $(RING_RESET_FAULTS); \
	exit $$status
