# LAYOUT CHECKS
# Own checks of the routed layout that sign-off does not make. Each passes only on its summary
# line with no failure.
FINAL_DEF ?= $(LAYOUT_BUILD)/flow/barbtail_dir.final.def
FLOORPLAN_DEF ?= $(LAYOUT_BUILD)/flow/barbtail_dir.floorplan.def
OWN_DIR := $(LAYOUT_BUILD)/signoff-own
LAYOUT_CASE_DIR := $(LAYOUT_BUILD)/layout-checks
LAYOUT_CHECK_ENV = FLOW_BUILD=$(LAYOUT_BUILD)/flow KIT_VIEWS=$(BUILD)/kit
SKEW_CORNERS ?= ss_100C_1v60 ff_n40C_1v95 tt_025C_1v80
LAYOUT_CHECK = openroad -exit -no_init -threads $(THREADS)

.PHONY: layout-checks rule-report rule-report-pending rule-report-run utilization clock-skew clock-tree
.PHONY: layout-checks-cases rule-report-case utilization-case clock-skew-case clock-tree-case

layout-checks: rule-report utilization clock-skew clock-tree

# The rule report also writes the hand-off document of the rules, with the run and the layout's
# checksum (integration notes, Hand-off views).
RULE_DOCUMENT ?= $(LAYOUT_BUILD)/handoff/barbtail_dir.rules.rst
RULE_ENV = RULE_DOCUMENT=$(RULE_DOCUMENT) RULE_RUN='$(RUN)' \
           RULE_LAYOUT_SHA256=$$(sha256sum $(FINAL_DEF) 2>/dev/null | cut -d' ' -f1)

rule-report:
	@mkdir -p $(OWN_DIR) $(dir $(RULE_DOCUMENT))
	@RULE_DEF=$(FINAL_DEF) RULE_REPORT=$(OWN_DIR)/rule_report.txt $(RULE_ENV) $(LAYOUT_CHECK_ENV) \
	    $(LAYOUT_CHECK) scripts/rule_report.tcl > $(OWN_DIR)/rule_report.log 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL)|^rule report' $(OWN_DIR)/rule_report.log || tail -5 $(OWN_DIR)/rule_report.log; \
	    test $$status -eq 0 && grep -q '^rule report: 3 passed, 0 failed$$' $(OWN_DIR)/rule_report.log

# For CI: the rule report as above, except that a failed rule whose key stands in the pending
# list is reported as open and does not fail the step. The key of a rule is own:rule-report:
# and the first two words of its name, joined by a hyphen (clock-trunks, empty-site, no-shapes).
# The report must still run to its summary line, and every other rule must pass;
# PENDING_LIST=/dev/null shows the step failing on the open items.
PENDING_LIST ?= signoff/pending

rule-report-pending: rule-report-run
	@log=$(OWN_DIR)/rule_report.log; \
	    grep -qE '^rule report: [0-9]+ passed, [0-9]+ failed$$' $$log || { echo "rule report: no summary line"; exit 1; }; \
	    test "$$(grep -c '^PASS\|^FAIL' $$log)" -eq 3 || { echo "rule report: not three rules"; exit 1; }; \
	    status=0; \
	    for key in $$(sed -n 's/^FAIL \([^ :]*\) \([^ :]*\).*/\1-\2/p' $$log); do \
	        if grep -q "^own:rule-report:$$key[[:space:]]" $(PENDING_LIST); then \
	            echo "rule report: $$key open, listed in $(PENDING_LIST)"; \
	        else \
	            echo "rule report: $$key failed and is not listed in $(PENDING_LIST)"; status=1; \
	        fi; \
	    done; exit $$status

rule-report-run:
	@mkdir -p $(OWN_DIR) $(dir $(RULE_DOCUMENT))
	@RULE_DEF=$(FINAL_DEF) RULE_REPORT=$(OWN_DIR)/rule_report.txt $(RULE_ENV) $(LAYOUT_CHECK_ENV) \
	    $(LAYOUT_CHECK) scripts/rule_report.tcl > $(OWN_DIR)/rule_report.log 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL)|^rule report' $(OWN_DIR)/rule_report.log || tail -5 $(OWN_DIR)/rule_report.log; \
	    test $$status -eq 0 -o $$status -eq 1

utilization:
	@mkdir -p $(OWN_DIR)
	@UTIL_FLOORPLAN_DEF=$(FLOORPLAN_DEF) UTIL_FINAL_DEF=$(FINAL_DEF) $(LAYOUT_CHECK_ENV) \
	    $(LAYOUT_CHECK) scripts/utilization.tcl > $(OWN_DIR)/utilization.log 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL|floorplan|final|utilization)' $(OWN_DIR)/utilization.log || tail -5 $(OWN_DIR)/utilization.log; \
	    test $$status -eq 0 && grep -q '^utilization: 2 passed, 0 failed$$' $(OWN_DIR)/utilization.log

# One session per corner, so that no figure of one corner leaks into another. SKEW_SPEF
# replaces extraction, for a run of one corner.
clock-skew:
	@mkdir -p $(OWN_DIR)
	@status=0; for corner in $(SKEW_CORNERS); do \
	    SKEW_DEF=$(FINAL_DEF) SKEW_CORNER=$$corner SKEW_REPORT_DIR=$(OWN_DIR) $(if $(SKEW_SPEF),SKEW_SPEF=$(SKEW_SPEF)) \
	        $(LAYOUT_CHECK_ENV) $(LAYOUT_CHECK) scripts/clock_skew.tcl > $(OWN_DIR)/clock_skew_$$corner.log 2>&1 || status=1; \
	    grep -E '^(PASS|FAIL)' $(OWN_DIR)/clock_skew_$$corner.log || { tail -5 $(OWN_DIR)/clock_skew_$$corner.log; status=1; }; \
	    grep -q "^clock skew at $$corner: 3 passed, 0 failed$$" $(OWN_DIR)/clock_skew_$$corner.log || status=1; \
	done; exit $$status

# The clock tree's buffers and inverters on the final layout, with the tree's branches, levels and
# arrivals at ss (specification, Clock tree).
CLOCK_TREE_LIMIT ?= 1500

clock-tree:
	@mkdir -p $(OWN_DIR)
	@TREE_DEF=$(FINAL_DEF) TREE_REPORT_DIR=$(OWN_DIR) TREE_BUFFER_LIMIT=$(CLOCK_TREE_LIMIT) $(LAYOUT_CHECK_ENV) \
	    $(LAYOUT_CHECK) scripts/clock_tree.tcl > $(OWN_DIR)/clock_tree.log 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL|clock tree|branch|gate |clk |ring_clk |macro pin|clock gates)' $(OWN_DIR)/clock_tree.log \
	    || tail -5 $(OWN_DIR)/clock_tree.log; \
	    test $$status -eq 0 && grep -q '^PASS clock tree buffers' $(OWN_DIR)/clock_tree.log

# BAD INPUTS
# Each case damages a copy of the layout and passes only when the check fails and names the
# damage. The damage scripts write the lines that the check must print.
layout-checks-cases: rule-report-case utilization-case clock-skew-case clock-tree-case

# A met2 segment on the clock port net over a macro, an inverter against a scan flip-flop and
# a met4 segment on the reserved track nearest the die centre.
rule-report-case:
	@rm -rf $(LAYOUT_CASE_DIR)/rule_report; mkdir -p $(LAYOUT_CASE_DIR)/rule_report
	@CASE_DEF_IN=$(FINAL_DEF) CASE_DEF_OUT=$(LAYOUT_CASE_DIR)/rule_report/damaged.def \
	    CASE_EXPECT=$(LAYOUT_CASE_DIR)/rule_report/expected.txt $(LAYOUT_CHECK_ENV) \
	    $(LAYOUT_CHECK) tests/cases/layout_checks/rule_report_damage.tcl > $(LAYOUT_CASE_DIR)/rule_report/damage.log 2>&1 \
	    || { tail -5 $(LAYOUT_CASE_DIR)/rule_report/damage.log; exit 1; }
	@! RULE_DEF=$(LAYOUT_CASE_DIR)/rule_report/damaged.def RULE_REPORT=$(LAYOUT_CASE_DIR)/rule_report/rule_report.txt \
	    RULE_DOCUMENT=$(LAYOUT_CASE_DIR)/rule_report/rules.rst $(LAYOUT_CHECK_ENV) $(LAYOUT_CHECK) scripts/rule_report.tcl > $(LAYOUT_CASE_DIR)/rule_report/check.log 2>&1
	@grep -E '^FAIL' $(LAYOUT_CASE_DIR)/rule_report/check.log
	@grep -q '^FAIL clock trunks on' $(LAYOUT_CASE_DIR)/rule_report/check.log
	@grep -q '^FAIL empty site beside padded cells' $(LAYOUT_CASE_DIR)/rule_report/check.log
	@grep -q '^FAIL no shapes on reserved' $(LAYOUT_CASE_DIR)/rule_report/check.log
	@test "$$(grep -c '^- Result: FAIL$$' $(LAYOUT_CASE_DIR)/rule_report/rules.rst)" -eq 3 \
	    || { echo "the document does not fail all three rules"; exit 1; }
	@while IFS= read -r line; do \
	    grep -qF -- "$$line" $(LAYOUT_CASE_DIR)/rule_report/rule_report.txt || { echo "not reported: $$line"; exit 1; }; \
	    grep -qF -- "- \`\`$$line" $(LAYOUT_CASE_DIR)/rule_report/rules.rst || { echo "not in the document: $$line"; exit 1; }; \
	    echo "reported: $$line"; \
	done < $(LAYOUT_CASE_DIR)/rule_report/expected.txt

# The floorplan copy has every cell at its largest drive strength, and the final copy loses
# the upper 40% of its rows.
utilization-case:
	@rm -rf $(LAYOUT_CASE_DIR)/utilization; mkdir -p $(LAYOUT_CASE_DIR)/utilization
	@CASE_DEF_IN=$(FLOORPLAN_DEF) CASE_DEF_OUT=$(LAYOUT_CASE_DIR)/utilization/floorplan.def $(LAYOUT_CHECK_ENV) \
	    $(LAYOUT_CHECK) tests/cases/layout_checks/utilization_inflate.tcl > $(LAYOUT_CASE_DIR)/utilization/inflate.log 2>&1 \
	    || { tail -5 $(LAYOUT_CASE_DIR)/utilization/inflate.log; exit 1; }
	@CASE_DEF_IN=$(FINAL_DEF) CASE_DEF_OUT=$(LAYOUT_CASE_DIR)/utilization/final.def $(LAYOUT_CHECK_ENV) \
	    $(LAYOUT_CHECK) tests/cases/layout_checks/utilization_shrink.tcl > $(LAYOUT_CASE_DIR)/utilization/shrink.log 2>&1 \
	    || { tail -5 $(LAYOUT_CASE_DIR)/utilization/shrink.log; exit 1; }
	@! UTIL_FLOORPLAN_DEF=$(LAYOUT_CASE_DIR)/utilization/floorplan.def UTIL_FINAL_DEF=$(LAYOUT_CASE_DIR)/utilization/final.def \
	    $(LAYOUT_CHECK_ENV) $(LAYOUT_CHECK) scripts/utilization.tcl > $(LAYOUT_CASE_DIR)/utilization/check.log 2>&1
	@grep -E '^FAIL' $(LAYOUT_CASE_DIR)/utilization/check.log
	@grep -q '^FAIL utilization at floorplan' $(LAYOUT_CASE_DIR)/utilization/check.log
	@grep -q '^FAIL final utilization' $(LAYOUT_CASE_DIR)/utilization/check.log

# One leaf clock buffer becomes a delay gate, and its registers must lead the latest pins of
# their clock at the slow corner. The output wire of another clock buffer is removed, and that buffer must be
# named as a clock driver without parasitics.
clock-skew-case:
	@rm -rf $(LAYOUT_CASE_DIR)/clock_skew; mkdir -p $(LAYOUT_CASE_DIR)/clock_skew
	@CASE_DEF_IN=$(FINAL_DEF) CASE_DEF_OUT=$(LAYOUT_CASE_DIR)/clock_skew/damaged.def \
	    CASE_EXPECT=$(LAYOUT_CASE_DIR)/clock_skew/expected.txt CASE_EXPECT_BARE=$(LAYOUT_CASE_DIR)/clock_skew/expected_bare.txt \
	    $(LAYOUT_CHECK_ENV) $(LAYOUT_CHECK) tests/cases/layout_checks/clock_skew_damage.tcl > $(LAYOUT_CASE_DIR)/clock_skew/damage.log 2>&1 \
	    || { tail -5 $(LAYOUT_CASE_DIR)/clock_skew/damage.log; exit 1; }
	@! SKEW_DEF=$(LAYOUT_CASE_DIR)/clock_skew/damaged.def SKEW_CORNER=ss_100C_1v60 SKEW_REPORT_DIR=$(LAYOUT_CASE_DIR)/clock_skew \
	    $(LAYOUT_CHECK_ENV) $(LAYOUT_CHECK) scripts/clock_skew.tcl > $(LAYOUT_CASE_DIR)/clock_skew/check.log 2>&1
	@grep -E '^FAIL' $(LAYOUT_CASE_DIR)/clock_skew/check.log
	@grep -qE '^FAIL (clk|ring_clk) skew at ss_100C_1v60' $(LAYOUT_CASE_DIR)/clock_skew/check.log
	@grep -q '^FAIL clock network parasitics at ss_100C_1v60' $(LAYOUT_CASE_DIR)/clock_skew/check.log
	@grep -qxF "    $$(cat $(LAYOUT_CASE_DIR)/clock_skew/expected_bare.txt)" $(LAYOUT_CASE_DIR)/clock_skew/check.log \
	    || { echo "$$(cat $(LAYOUT_CASE_DIR)/clock_skew/expected_bare.txt) is not named"; exit 1; }
	@sed -n '/latest (late/{n;p;}' $(LAYOUT_CASE_DIR)/clock_skew/check.log | awk '{print $$3}' \
	    | grep -xF -f $(LAYOUT_CASE_DIR)/clock_skew/expected.txt \
	    || { echo "no clock has a pin behind the delay gate as its latest"; exit 1; }

# Three clock buffers are chained before one leaf. The count must grow by three, and the check
# must fail with its limit set between the two counts.
clock-tree-case:
	@rm -rf $(LAYOUT_CASE_DIR)/clock_tree; mkdir -p $(LAYOUT_CASE_DIR)/clock_tree
	@TREE_DEF=$(FINAL_DEF) TREE_REPORT_DIR=$(LAYOUT_CASE_DIR)/clock_tree TREE_BUFFER_LIMIT=1000000 $(LAYOUT_CHECK_ENV) \
	    $(LAYOUT_CHECK) scripts/clock_tree.tcl > $(LAYOUT_CASE_DIR)/clock_tree/layout.log 2>&1 \
	    || { tail -5 $(LAYOUT_CASE_DIR)/clock_tree/layout.log; exit 1; }
	@CASE_DEF_IN=$(FINAL_DEF) CASE_DEF_OUT=$(LAYOUT_CASE_DIR)/clock_tree/damaged.def $(LAYOUT_CHECK_ENV) \
	    $(LAYOUT_CHECK) tests/cases/layout_checks/clock_tree_damage.tcl > $(LAYOUT_CASE_DIR)/clock_tree/damage.log 2>&1 \
	    || { tail -5 $(LAYOUT_CASE_DIR)/clock_tree/damage.log; exit 1; }
	@count=$$(sed -n 's/^clock tree: \([0-9]*\) buffers and inverters.*/\1/p' $(LAYOUT_CASE_DIR)/clock_tree/layout.log); \
	    test -n "$$count" || { echo "no count on the layout"; exit 1; }; \
	    ! TREE_DEF=$(LAYOUT_CASE_DIR)/clock_tree/damaged.def TREE_REPORT_DIR=$(LAYOUT_CASE_DIR)/clock_tree \
	        TREE_BUFFER_LIMIT=$$((count + 2)) $(LAYOUT_CHECK_ENV) $(LAYOUT_CHECK) scripts/clock_tree.tcl \
	        > $(LAYOUT_CASE_DIR)/clock_tree/check.log 2>&1 || { echo "the check passed on the damaged layout"; exit 1; }; \
	    grep -E '^FAIL' $(LAYOUT_CASE_DIR)/clock_tree/check.log; \
	    grep -qx "FAIL clock tree buffers: $$((count + 3)), at most $$((count + 2))" $(LAYOUT_CASE_DIR)/clock_tree/check.log \
	        || { echo "the damaged layout does not count $$((count + 3))"; exit 1; }

# A report of the distance from each SRAM dout1 pin to its loads, for the specification.
.PHONY: dout1-report
dout1-report:
	@FINAL_DEF=$(FINAL_DEF) $(LAYOUT_CHECK_ENV) $(LAYOUT_CHECK) scripts/dout1_loads.tcl 2>&1 | grep '^DOUT1'

# A report of the east and west pin groups against the middle channels that their nets pass.
.PHONY: edge-pin-report
edge-pin-report:
	@FINAL_DEF=$(FINAL_DEF) $(LAYOUT_CHECK_ENV) $(LAYOUT_CHECK) scripts/edge_pins.tcl 2>&1 | grep '^EDGE'
