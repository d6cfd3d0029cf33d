# IDLE POWER
# The idle run and the sustained workload are simulated on the netlist in Verilator, each
# dumping the window that the bench measures, and openroad weighs the standard cells at the
# typical corner. POWER_STAGE=place measures the placed design with parasitics estimated from
# placement and ideal clocks, for use before the routed design exists.
POWER_STAGE ?= final
POWER_DIR := $(LAYOUT_BUILD)/power/$(POWER_STAGE)
POWER_NETLIST ?= $(LAYOUT_BUILD)/flow/barbtail_dir.$(POWER_STAGE).v
POWER_DEF ?= $(LAYOUT_BUILD)/flow/barbtail_dir.$(POWER_STAGE).def
POWER_LIBERTY := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
POWER_EXTRACTION_RULES := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
POWER_THREADS ?= 4
POWER_PARASITICS_final := extract
POWER_PARASITICS_place := estimate
POWER_CLOCK_TREE_final := 1
POWER_CLOCK_TREE_place := 0

# Each speed grade's runs and analysis take the core clock period and the functional constraints
# of its design description. POWER_GRADE=barbtail_dir_85 measures the 85 MHz grade (make
# idle-power-85) in a folder of its own, with the same power bench.
POWER_GRADE ?= barbtail_dir
POWER_DESIGN_barbtail_dir := design.json
POWER_DESIGN_barbtail_dir_85 := design_85.json
POWER_RUN_DIR_barbtail_dir := $(POWER_DIR)
POWER_RUN_DIR_barbtail_dir_85 := $(POWER_DIR)/grade_85
POWER_DESIGN := $(POWER_DESIGN_$(POWER_GRADE))
POWER_RUN_DIR := $(POWER_RUN_DIR_$(POWER_GRADE))
design_value = $(shell python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); print($(2))' $(1))
POWER_PERIOD_NS = $(call design_value,$(POWER_DESIGN),[clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk"][0])
POWER_SDC = $(call design_value,$(POWER_DESIGN),design["flow"]["sdc"][0])

# Idle standard-cell power over the workload's, and the least share of pins with simulated activity.
POWER_LIMIT := 0.15
POWER_MIN_COVERAGE := 0.95

# The unit gates at the root of the core clock must stay closed through the idle window.
POWER_IDLE_CLOSED_GATES := u_north_gate.* u_south_gate.* u_tracker_gate.* u_pipe_gate.*

# The bench's file list is set in a make file read after this one, so it is expanded in the
# recipes only, and the rules depend on every bench and model source instead. The simulator
# leaves its binary untouched when nothing changed, so the rule touches it.
POWER_BENCH := $(POWER_DIR)/obj/Vbarbtail_power_dump
POWER_BENCH_FILES = $(POWER_DIR)/cells.sv $(SRAM_MODEL) $(BENCH_FILES) scripts/power_dump.sv
POWER_BENCH_SOURCES := $(POWER_DIR)/cells.sv $(wildcard tb/*.sv model/*.sv model/*.v) scripts/power_dump.sv
POWER_VERILATE = verilator --binary --timing --trace-vcd --trace-underscore -j $(POWER_THREADS) \
                 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-UNOPTFLAT \
                 --x-initial unique --x-assign unique --top-module barbtail_power_dump -Mdir $(1)/obj \
                 $(2) $(POWER_BENCH_FILES) > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }; \
                 touch $(1)/obj/Vbarbtail_power_dump

# Arguments: output folder, bench, and for the idle run a core clock period other than the grade's.
power_run_idle = scripts/power_activity $(2) $(1) idle idle_start_ns idle_end_ns $(BENCH_ARGS_idle) \
                 +period_ns=$(or $(3),$(POWER_PERIOD_NS))
power_run_workload = scripts/power_activity $(2) $(1) workload window_start_ns window_end_ns $(BENCH_ARGS_workload) \
                     +period_ns=$(POWER_PERIOD_NS)

# Arguments: report folder, idle dump, workload dump.
power_check = POWER_DEF=$(POWER_DEF) POWER_SDC=$(POWER_SDC) POWER_LIBERTY=$(POWER_LIBERTY) \
    POWER_EXTRACTION_RULES=$(POWER_EXTRACTION_RULES) \
    POWER_PARASITICS=$(POWER_PARASITICS_$(POWER_STAGE)) POWER_CLOCK_TREE=$(POWER_CLOCK_TREE_$(POWER_STAGE)) \
    POWER_SCOPE=barbtail_power_dump/bench/dut POWER_VCD_IDLE=$(2) POWER_VCD_WORKLOAD=$(3) POWER_REPORT_DIR=$(1) \
    POWER_LIMIT=$(POWER_LIMIT) POWER_MIN_COVERAGE=$(POWER_MIN_COVERAGE) \
    POWER_IDLE_CLOSED_GATES='$(POWER_IDLE_CLOSED_GATES)' KIT_VIEWS=$(KIT_DIR) \
    /usr/bin/time -f '%e s, %M kB' -o $(1)/idle_power.time \
    openroad -exit -no_init -threads $(POWER_THREADS) scripts/idle_power.tcl > $(1)/idle_power.log 2>&1; \
    status=$$?; grep -E '^(PASS|FAIL|idle|workload)' $(1)/idle_power.log; \
    grep -q '^idle power:' $(1)/idle_power.log || tail -5 $(1)/idle_power.log; \
    echo "analysis: $$(tail -1 $(1)/idle_power.time)"; \
    test $$status -eq 0 && grep -q '^idle power: [0-9]* passed, 0 failed$$' $(1)/idle_power.log

.PHONY: idle-power idle-power-85 idle-power-case

$(POWER_DIR)/cells.sv: scripts/liberty_models $(POWER_NETLIST)
	@mkdir -p $(POWER_DIR)
	python3 scripts/liberty_models $(POWER_LIBERTY) $(POWER_NETLIST) > $@.partial
	mv $@.partial $@

$(POWER_BENCH): $(POWER_NETLIST) $(POWER_BENCH_SOURCES) mk/power.mk
	@$(call POWER_VERILATE,$(POWER_DIR),$(POWER_NETLIST))

idle-power: $(POWER_BENCH)
	@test -n "$(POWER_DESIGN)" || { echo "FAIL idle power: no design description for grade $(POWER_GRADE)"; exit 1; }
	@test -n "$(POWER_PERIOD_NS)" -a -n "$(POWER_SDC)" || { echo "FAIL idle power: no clk period or SDC in $(POWER_DESIGN)"; exit 1; }
	@test -f $(POWER_DEF) || { echo "FAIL idle power: $(POWER_DEF) is missing"; exit 1; }
	@echo "idle power: $(POWER_GRADE), clk $(POWER_PERIOD_NS) ns, $(POWER_SDC)"
	@$(call power_run_workload,$(POWER_RUN_DIR),$(POWER_BENCH))
	@$(call power_run_idle,$(POWER_RUN_DIR),$(POWER_BENCH))
	@$(call power_check,$(POWER_RUN_DIR),$(POWER_RUN_DIR)/idle.vcd,$(POWER_RUN_DIR)/workload.vcd)

idle-power-85:
	@$(MAKE) --no-print-directory idle-power POWER_GRADE=barbtail_dir_85

# CASES
# Each case gives the check one bad input and passes only when the check fails with the case's
# own message: the root pipeline gate tied open in the netlist, the workload's activity offered
# as idle, an idle run at a slower clock, and a dump that holds only the top-level ports.
POWER_CASE_DIR := $(POWER_DIR)/case
POWER_CASES := gate_open busy_idle slow_clock ports_only
POWER_CASE_SAYS_gate_open := FAIL idle clock gates u_pipe_gate
POWER_CASE_SAYS_busy_idle := FAIL idle power ratio
POWER_CASE_SAYS_slow_clock := FAIL idle clock clk
POWER_CASE_SAYS_ports_only := FAIL idle activity coverage

$(POWER_CASE_DIR)/gate_open/netlist.v: $(POWER_NETLIST) tests/cases/idle_power/pipe_gate_open.sed
	@mkdir -p $(@D)
	sed -f tests/cases/idle_power/pipe_gate_open.sed $(POWER_NETLIST) > $@
	! cmp -s $(POWER_NETLIST) $@

$(POWER_CASE_DIR)/gate_open/obj/Vbarbtail_power_dump: $(POWER_CASE_DIR)/gate_open/netlist.v $(POWER_BENCH_SOURCES) mk/power.mk
	@$(call POWER_VERILATE,$(POWER_CASE_DIR)/gate_open,$<)

idle-power-case: $(POWER_BENCH) $(POWER_CASE_DIR)/gate_open/obj/Vbarbtail_power_dump
	@test -f $(POWER_DEF) || { echo "FAIL idle power: $(POWER_DEF) is missing"; exit 1; }
	@$(call power_run_workload,$(POWER_CASE_DIR),$(POWER_BENCH))
	@$(call power_run_idle,$(POWER_CASE_DIR),$(POWER_BENCH))
	@$(call power_run_idle,$(POWER_CASE_DIR)/gate_open,$(POWER_CASE_DIR)/gate_open/obj/Vbarbtail_power_dump)
	@mkdir -p $(POWER_CASE_DIR)/busy_idle $(POWER_CASE_DIR)/ports_only
	@cp $(POWER_CASE_DIR)/workload.vcd $(POWER_CASE_DIR)/busy_idle/idle.vcd
	@awk -f tests/cases/idle_power/ports_only.awk $(POWER_CASE_DIR)/idle.vcd > $(POWER_CASE_DIR)/ports_only/idle.vcd
	@$(call power_run_idle,$(POWER_CASE_DIR)/slow_clock,$(POWER_BENCH),13.5)
	@for name in $(POWER_CASES); do \
	    case "$$name" in \
	        gate_open) says="$(POWER_CASE_SAYS_gate_open)";; busy_idle) says="$(POWER_CASE_SAYS_busy_idle)";; \
	        slow_clock) says="$(POWER_CASE_SAYS_slow_clock)";; ports_only) says="$(POWER_CASE_SAYS_ports_only)";; \
	    esac; \
	    dir=$(POWER_CASE_DIR)/$$name; \
	    if ( $(call power_check,$$dir,$$dir/idle.vcd,$(POWER_CASE_DIR)/workload.vcd) ) > $$dir/check.txt 2>&1; then \
	        echo "$$name: the check passed on a bad input"; exit 1; \
	    fi; \
	    line=$$(grep -m1 "^$$says" $$dir/check.txt) || { echo "$$name: failed without '$$says'"; tail -5 $$dir/check.txt; exit 1; }; \
	    echo "$$name: $$line"; \
	done
