# FLOORPLAN AND SCAN CHECK
# Holds the placed DEF and the flow's settings to the floorplan and scan targets.
CHECK_FLOORPLAN_ENV = FLOW_BUILD=$(LAYOUT_BUILD)/flow KIT_VIEWS=$(BUILD)/kit

.PHONY: check-floorplan check-floorplan-case

check-floorplan:
	$(CHECK_FLOORPLAN_ENV) openroad -exit -no_init scripts/check_floorplan.tcl > $(LAYOUT_BUILD)/flow/check_floorplan.log 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL|REPORT)|passed' $(LAYOUT_BUILD)/flow/check_floorplan.log; \
	    test $$status -eq 0 && grep -q ', 0 failed$$' $(LAYOUT_BUILD)/flow/check_floorplan.log

# The damaged copy turns one macro to R0, moves a core 0 pin to the east edge and cuts chain 3
# from its scan input, and the check must fail on each of the three. The grown copy has the
# outline that the cell area of a larger netlist would have given, and must fail on die and core.
CASE_DIR := $(LAYOUT_BUILD)/flow/case

check-floorplan-case:
	mkdir -p $(CASE_DIR)
	CASE_DEF_IN=$(LAYOUT_BUILD)/flow/barbtail_dir.place.def CASE_DEF_OUT=$(CASE_DIR)/damaged.def $(CHECK_FLOORPLAN_ENV) \
	    openroad -exit -no_init tests/cases/check_floorplan/damage.tcl > $(CASE_DIR)/damage.log 2>&1
	! CHECK_DEF=$(CASE_DIR)/damaged.def $(CHECK_FLOORPLAN_ENV) \
	    openroad -exit -no_init scripts/check_floorplan.tcl > $(CASE_DIR)/check.log 2>&1
	grep -E '^FAIL' $(CASE_DIR)/check.log
	grep -q '^FAIL macro orientation' $(CASE_DIR)/check.log
	grep -q '^FAIL pin sides and layers' $(CASE_DIR)/check.log
	grep -q '^FAIL scan chain tracing' $(CASE_DIR)/check.log
	CASE_DEF_IN=$(LAYOUT_BUILD)/flow/barbtail_dir.place.def CASE_DEF_OUT=$(CASE_DIR)/outline_grown.def $(CHECK_FLOORPLAN_ENV) \
	    openroad -exit -no_init tests/cases/check_floorplan/outline_grown.tcl > $(CASE_DIR)/outline_grown.log 2>&1
	! CHECK_DEF=$(CASE_DIR)/outline_grown.def $(CHECK_FLOORPLAN_ENV) \
	    openroad -exit -no_init scripts/check_floorplan.tcl > $(CASE_DIR)/check_outline.log 2>&1
	grep -E '^FAIL' $(CASE_DIR)/check_outline.log
	grep -q '^FAIL die outline' $(CASE_DIR)/check_outline.log
	grep -q '^FAIL core outline' $(CASE_DIR)/check_outline.log

# POWER FEED CHECK
# The committed feed points must equal those that the power stage has just written.
POWER_FRAGMENT ?= signoff/$(LAYOUT_CONFIG).power.toml

.PHONY: check-power-sources check-power-sources-case

check-power-sources: power
	diff -u $(POWER_FRAGMENT) $(LAYOUT_BUILD)/flow/barbtail_dir.power.toml > $(LAYOUT_BUILD)/flow/power_sources.diff \
	    || { head -20 $(LAYOUT_BUILD)/flow/power_sources.diff; echo "$(POWER_FRAGMENT) differs from the power stage's feed points"; exit 1; }
	@echo "$(POWER_FRAGMENT) equals the power stage's feed points"

# The case copy has one VDD point moved by a strap pitch, and the check must fail on it.
check-power-sources-case:
	! $(MAKE) --no-print-directory check-power-sources POWER_FRAGMENT=tests/cases/power_sources_moved.toml
