# GATE-LEVEL SCAN AND RESET SIMULATION
# Both run the netlist on the kit's functional cell models in poppy, in four states and from an
# unknown start. The flops get a unit clock-to-output delay (1 ns) because the models give clock
# buffers, the clock mux and clock gates none, so a flop whose clock arrives a few zero-delay steps
# late would otherwise take its neighbour's new value.
NETLIST ?= $(LAYOUT_BUILD)/flow/barbtail_dir.final.v
CHAIN_REPORT ?= $(LAYOUT_BUILD)/flow/reports/scan_chains.rpt
GATESIM_DIR := $(LAYOUT_BUILD)/gatesim
GATESIM_THREADS ?= 4
GATESIM_LIBERTY := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
GATESIM_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
GATESIM_MODELS := $(GATESIM_CELLS)/primitives.v $(GATESIM_CELLS)/sky130_fd_sc_hd.v \
                  model/sky130_sram_2kbyte_1rw1r_32x512_8.v
GATESIM_RUN := poppy sim -DFUNCTIONAL -DUNIT_DELAY=\#1 --timescale 1ns/1ps -nospecify \
               --threads $(GATESIM_THREADS) --build-threads $(GATESIM_THREADS) $(GATESIM_MODELS)
SCAN_SEEDS ?= 1 2
RESET_SEEDS ?= 1 2 3

.PHONY: scan-shift scan-shift-case reset-x reset-x-case

# A run passes on exit code 0 with its pass line and no failure line in the log.
# Arguments: log, pass line, failure pattern.
gatesim_judge = status=$$?; \
    grep -v 'port without net type' $(1) | grep -E '^(chain|checked|core|l2|ring|SCAN|RESET|ERROR|poppy: error)' | head -30; \
    test $$status -eq 0 && grep -q '^$(2)' $(1) && ! grep -qE '$(3)' $(1)

gatesim_inputs = for file in $(1); do test -f $$file || { echo "gatesim: $$file is missing"; exit 1; }; done

# SCAN SHIFT
# The chains are traced in the netlist and compared with the chain report, which must agree
# flop by flop and be balanced within 5%. The bench then shifts a pattern through all eight at once.
SCAN_DIR := $(GATESIM_DIR)/scan_shift

scan-shift:
	@$(call gatesim_inputs,$(NETLIST) $(CHAIN_REPORT) $(GATESIM_LIBERTY) $(GATESIM_MODELS))
	@mkdir -p $(SCAN_DIR)
	@rm -f $(SCAN_DIR)/chains.f
	@python3 scripts/scan_chains.py --netlist $(NETLIST) --report $(CHAIN_REPORT) --liberty $(GATESIM_LIBERTY) \
	    --plusargs $(SCAN_DIR)/chains.f > $(SCAN_DIR)/chains.log 2>&1; \
	    status=$$?; cat $(SCAN_DIR)/chains.log; exit $$status
	@for seed in $(SCAN_SEEDS); do \
	    echo "scan-shift: $(NETLIST), seed $$seed"; \
	    /usr/bin/time -f '%e s, %M kB' -o $(SCAN_DIR)/seed$$seed.time \
	    $(GATESIM_RUN) $(NETLIST) tb/scan_shift_tb.sv -f $(SCAN_DIR)/chains.f +seed=$$seed \
	        --top scan_shift_tb --seed $$seed > $(SCAN_DIR)/seed$$seed.log 2>&1; \
	    $(call gatesim_judge,$(SCAN_DIR)/seed$$seed.log,SCAN SHIFT PASS,SCAN SHIFT FAIL) \
	        || { echo "scan-shift: FAIL, see $(SCAN_DIR)/seed$$seed.log"; exit 1; }; \
	    echo "scan-shift: seed $$seed passed in $$(cat $(SCAN_DIR)/seed$$seed.time)"; \
	done

# Three broken copies of the netlist: a flop left out of chain 3, an inverter in a link of chain 5
# and chain 0 cut short by a tenth. The first must fail the comparison with the report and, with
# the clean chain lengths, the bench. The second passes the trace and must fail the bench. The
# third must fail the balance.
SCAN_CASE_DIR := $(GATESIM_DIR)/scan_shift_case
SCAN_BREAK := python3 tests/cases/scan_shift/break_chain.py --netlist $(NETLIST) --report $(CHAIN_REPORT)
SCAN_TRACE = python3 scripts/scan_chains.py --netlist $(1) --report $(CHAIN_REPORT) --liberty $(GATESIM_LIBERTY)
expect_message = grep -q '$(2)' $(1) || { echo "scan-shift-case: $(1) lacks '$(2)'"; exit 1; }

scan-shift-case:
	@$(call gatesim_inputs,$(NETLIST) $(CHAIN_REPORT) $(GATESIM_LIBERTY) $(GATESIM_MODELS))
	@rm -rf $(SCAN_CASE_DIR)
	@mkdir -p $(SCAN_CASE_DIR)
	@$(call SCAN_TRACE,$(NETLIST)) --plusargs $(SCAN_CASE_DIR)/clean.f > $(SCAN_CASE_DIR)/clean.log 2>&1 \
	    || { cat $(SCAN_CASE_DIR)/clean.log; echo "scan-shift-case: the clean netlist fails the trace"; exit 1; }
	$(SCAN_BREAK) skip --chain 3 --position 400 -o $(SCAN_CASE_DIR)/skip.v
	$(SCAN_BREAK) invert --chain 5 --position 300 -o $(SCAN_CASE_DIR)/invert.v
	$(SCAN_BREAK) cut --chain 0 --position 800 -o $(SCAN_CASE_DIR)/cut.v
	@! $(call SCAN_TRACE,$(SCAN_CASE_DIR)/skip.v) > $(SCAN_CASE_DIR)/skip_trace.log 2>&1
	@$(call expect_message,$(SCAN_CASE_DIR)/skip_trace.log,chain 3 differs from the chain report)
	@grep -m1 'chain 3 differs' $(SCAN_CASE_DIR)/skip_trace.log
	@! $(GATESIM_RUN) $(SCAN_CASE_DIR)/skip.v tb/scan_shift_tb.sv -f $(SCAN_CASE_DIR)/clean.f --top scan_shift_tb \
	    > $(SCAN_CASE_DIR)/skip_sim.log 2>&1
	@$(call expect_message,$(SCAN_CASE_DIR)/skip_sim.log,^chain 3: returns the pattern after)
	@grep -m1 '^chain 3: returns' $(SCAN_CASE_DIR)/skip_sim.log
	@$(call SCAN_TRACE,$(SCAN_CASE_DIR)/invert.v) > $(SCAN_CASE_DIR)/invert_trace.log 2>&1 \
	    || { cat $(SCAN_CASE_DIR)/invert_trace.log; echo "scan-shift-case: the inverted link should pass the trace"; exit 1; }
	@! $(GATESIM_RUN) $(SCAN_CASE_DIR)/invert.v tb/scan_shift_tb.sv -f $(SCAN_CASE_DIR)/clean.f --top scan_shift_tb \
	    > $(SCAN_CASE_DIR)/invert_sim.log 2>&1
	@$(call expect_message,$(SCAN_CASE_DIR)/invert_sim.log,^chain 5: returns the pattern inverted)
	@grep -m1 '^chain 5: returns' $(SCAN_CASE_DIR)/invert_sim.log
	@! $(call SCAN_TRACE,$(SCAN_CASE_DIR)/cut.v) > $(SCAN_CASE_DIR)/cut_trace.log 2>&1
	@$(call expect_message,$(SCAN_CASE_DIR)/cut_trace.log,^FAIL scan chain balance (netlist))
	@grep -m1 '^FAIL scan chain balance' $(SCAN_CASE_DIR)/cut_trace.log
	@echo "scan-shift-case: every broken netlist failed with its message"

# FOUR-STATE RESET
RESET_DIR := $(GATESIM_DIR)/reset_x

reset-x:
	@$(call gatesim_inputs,$(NETLIST) $(GATESIM_MODELS))
	@mkdir -p $(RESET_DIR)
	@for seed in $(RESET_SEEDS); do \
	    echo "reset-x: $(NETLIST), seed $$seed"; \
	    /usr/bin/time -f '%e s, %M kB' -o $(RESET_DIR)/seed$$seed.time \
	    $(GATESIM_RUN) $(NETLIST) tb/reset_x_tb.sv +seed=$$seed --top reset_x_tb --seed $$seed \
	        > $(RESET_DIR)/seed$$seed.log 2>&1; \
	    $(call gatesim_judge,$(RESET_DIR)/seed$$seed.log,RESET X PASS,RESET X FAIL) \
	        || { echo "reset-x: FAIL, see $(RESET_DIR)/seed$$seed.log"; exit 1; }; \
	    echo "reset-x: seed $$seed passed in $$(cat $(RESET_DIR)/seed$$seed.time)"; \
	done

# The flop behind core2_cpl_valid loses its reset and holds its own value, and the bench must
# name that output.
RESET_CASE_DIR := $(GATESIM_DIR)/reset_x_case

reset-x-case:
	@$(call gatesim_inputs,$(NETLIST) $(GATESIM_LIBERTY) $(GATESIM_MODELS))
	@rm -rf $(RESET_CASE_DIR)
	@mkdir -p $(RESET_CASE_DIR)
	python3 tests/cases/reset_x/unreset_flop.py --netlist $(NETLIST) --liberty $(GATESIM_LIBERTY) \
	    --port core2_cpl_valid -o $(RESET_CASE_DIR)/unreset.v
	@! $(GATESIM_RUN) $(RESET_CASE_DIR)/unreset.v tb/reset_x_tb.sv --top reset_x_tb > $(RESET_CASE_DIR)/sim.log 2>&1
	@grep -q '^core2_cpl_valid is x' $(RESET_CASE_DIR)/sim.log \
	    || { echo "reset-x-case: $(RESET_CASE_DIR)/sim.log does not name core2_cpl_valid"; exit 1; }
	@grep -E '^(core2_cpl_valid is|RESET X FAIL)' $(RESET_CASE_DIR)/sim.log
	@echo "reset-x-case: the unreset flop was found"
