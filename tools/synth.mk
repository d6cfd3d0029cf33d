# SYNTHESIS
SYNTH_DIR := $(BUILD)/synth
SYNTH_TOP := barbtail_dir
SYNTH_NETLIST := $(SYNTH_DIR)/$(SYNTH_TOP).v
SYNTH_SDC := constraints/barbtail_dir_85.func.sdc
SYNTH_INPUTS := tools/synth.tcl $(SYNTH_SDC) constraints/barbtail_dir.func_mode.sdc constraints/barbtail_dir.common.sdc
DESIGN_JSON ?= design.json
RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
SIZING_ENTRIES := 24 32 40 48

.PHONY: synth synth-sizing synth-timing

synth: $(SYNTH_NETLIST)
	@grep -o '\[FLOW-040\].*' $(SYNTH_DIR)/synth.log

$(BUILD)/stamps/synth.stamp: FORCE
	@$(STAMP) $@ $(SYNTH_INPUTS) $(RTL_FILES) TRACKER_ENTRIES=$(TRACKER_ENTRIES)

$(SYNTH_NETLIST): $(BUILD)/stamps/synth.stamp
	@mkdir -p $(SYNTH_DIR)
	SYNTH_OUT=$(SYNTH_DIR) SYNTH_TOP=$(SYNTH_TOP) SYNTH_SDC=$(SYNTH_SDC) SYNTH_RTL="$(RTL_FILES)" \
	TRACKER_ENTRIES=$(TRACKER_ENTRIES) THREADS=$(THREADS) \
	gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E '^(Warning|ERROR)' $(SYNTH_DIR)/synth.log | sort | uniq -c | sort -rn | head -20 || true

# One synthesis for each tracker depth, each in a folder of its own (make -j4 runs them together).
synth-sizing: $(foreach entries,$(SIZING_ENTRIES),$(SYNTH_DIR)/sizing/$(entries)/$(SYNTH_TOP).v)
	@printf '%-16s %8s %10s %12s  %s\n' TRACKER_ENTRIES cells registers area_um2 clock
	@for entries in $(SIZING_ENTRIES); do \
	    awk -v entries=$$entries '/^cells /{c=$$2} /^registers /{r=$$2} /^area /{a=$$2} END {printf "%-16s %8s %10s %12s  ", entries, c, r, a}' \
	        $(SYNTH_DIR)/sizing/$$entries/results.txt; \
	    grep -o 'the clock of .*by an estimate' $(SYNTH_DIR)/sizing/$$entries/synth.log | sed 's/^the clock of [0-9.]* ns is //; s/, by an estimate//'; \
	done

$(BUILD)/stamps/synth-sources.stamp: FORCE
	@$(STAMP) $@ $(SYNTH_INPUTS) $(RTL_FILES)

$(SYNTH_DIR)/sizing/%/$(SYNTH_TOP).v: $(BUILD)/stamps/synth-sources.stamp
	@mkdir -p $(@D)
	SYNTH_OUT=$(@D) SYNTH_TOP=$(SYNTH_TOP) SYNTH_SDC=$(SYNTH_SDC) SYNTH_RTL="$(RTL_FILES)" \
	TRACKER_ENTRIES=$* THREADS=1 \
	gatesyn --run-record $(@D)/run.json tools/synth.tcl > $(@D)/synth.log 2>&1 \
	    || { tail -20 $(@D)/synth.log; exit 1; }

# Slow-corner timing of the netlist, buffered but not placed.
synth-timing: $(SYNTH_NETLIST)
	TIMING_NETLIST=$(SYNTH_NETLIST) TIMING_SDC=$(SYNTH_SDC) openroad -no_init -no_splash -exit scripts/netlist_timing.tcl \
	    > $(SYNTH_DIR)/timing_ss.txt 2>&1 || { tail -20 $(SYNTH_DIR)/timing_ss.txt; exit 1; }
	@grep -E '^(worst slack|tns|Design area)' $(SYNTH_DIR)/timing_ss.txt
