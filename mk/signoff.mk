# SIGN-OFF
# Rebuilds the block from synthesis to GDS and the hand-off views on both outlines, runs the
# sign-off command on the whole of each configuration (the 78 MHz product and the 85 MHz grade
# of the full outline, then the compact derivative), and the own checks of each layout, with idle
# power at both periods on the full outline. Every step runs after a failure too, and the summary
# counts the failures, which are the next work. A step named compact-STEP is STEP on the compact
# outline.
SIGNOFF_DIR := $(BUILD)/signoff-make
SIGNOFF_OUT := $(BUILD)/signoff/$(LAYOUT_CONFIG)
SIGNOFF_OUT_85 := $(BUILD)/signoff/barbtail_dir_85
SIGNOFF_LAYOUT_STEPS := layout equivalence handoff command scan-shift reset-x rule-report utilization clock-skew \
                        clock-tree idle-power
SIGNOFF_STEPS := $(SIGNOFF_LAYOUT_STEPS) command-85 gate-check idle-power-85 \
                 $(addprefix compact-,$(SIGNOFF_LAYOUT_STEPS))


.PHONY: signoff $(addprefix signoff-,$(SIGNOFF_STEPS))

signoff:
	@mkdir -p $(SIGNOFF_DIR)
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory signoff-$$step > $(SIGNOFF_DIR)/$$step.log 2>&1; then \
	        result=PASS; passed=$$((passed + 1)); \
	    else \
	        result=FAIL; failed=$$((failed + 1)); tail -15 $(SIGNOFF_DIR)/$$step.log; \
	    fi; \
	    echo "signoff: $$step $$result in $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

$(addprefix signoff-compact-,$(SIGNOFF_LAYOUT_STEPS)):
	$(MAKE) --no-print-directory LAYOUT=compact $(subst signoff-compact-,signoff-,$@)

signoff-layout:
	$(MAKE) --no-print-directory finish gds

# Both outlines copy the tracker's gates, so the case runs on each.
signoff-equivalence:
	$(MAKE) --no-print-directory equivalence-final gate-copies-case

# The views' sessions take one thread each, so three run side by side. A view that fails leaves
# the others to be built.
signoff-handoff:
	$(MAKE) --no-print-directory -k -j3 handoff

# The command exits 0 on SIGNOFF OPEN, where every miss is in signoff/pending, so the verdict
# line is read as well. A release runs it with SIGNOFF_FLAGS=--release. Arguments: configuration,
# output folder, transcript.
SIGNOFF_FLAGS ?=
signoff_command = mkdir -p $(SIGNOFF_DIR); signoff run signoff/$(1).toml $(SIGNOFF_FLAGS) -j $(THREADS) --out $(2) > $(3) 2>&1; \
    status=$$?; tail -40 $(3); \
    test $$status -eq 0 && tail -1 $(3) | grep -q '^SIGNOFF PASS'

signoff-command:
	$(call signoff_command,$(LAYOUT_CONFIG),$(SIGNOFF_OUT),$(SIGNOFF_DIR)/command$(LAYOUT_SUFFIX).txt)

signoff-command-85:
	$(call signoff_command,barbtail_dir_85,$(SIGNOFF_OUT_85),$(SIGNOFF_DIR)/command_85.txt)

signoff-gate-check:
	$(MAKE) --no-print-directory gate-check

signoff-scan-shift:
	$(MAKE) --no-print-directory scan-shift

signoff-reset-x:
	$(MAKE) --no-print-directory reset-x

signoff-rule-report:
	$(MAKE) --no-print-directory rule-report

signoff-utilization:
	$(MAKE) --no-print-directory utilization

signoff-clock-skew:
	$(MAKE) --no-print-directory clock-skew

signoff-clock-tree:
	$(MAKE) --no-print-directory clock-tree

signoff-idle-power:
	$(MAKE) --no-print-directory idle-power

signoff-idle-power-85:
	$(MAKE) --no-print-directory idle-power-85

# SPEED GRADES AND OUTLINES
# The 85 MHz grade's design description is design.json with the grade's clock period and
# constraints, so that its sign-off runs the bench, power and IR drop at 11.76 ns. The compact
# outline's is design.json with its own flow settings. Both are written by a script and
# committed, and CI holds the committed copies to what the script writes.
GRADE_SDC := constraints/barbtail_dir_85.func.sdc
GRADE_DESIGN := design_85.json
COMPACT_DESIGN := design_compact.json
GRADE_DIR := $(BUILD)/grade

.PHONY: grade-design check-grade-design check-grade-design-case

grade-design:
	python3 scripts/grade_design.py design.json $(GRADE_SDC) $(GRADE_DESIGN)
	python3 scripts/grade_design.py design.json constraints/barbtail_dir.func.sdc $(COMPACT_DESIGN) flow/outline_compact.tcl

check-grade-design:
	@mkdir -p $(GRADE_DIR)
	@python3 scripts/grade_design.py design.json $(GRADE_SDC) $(GRADE_DIR)/design_85.json
	@diff -u $(GRADE_DESIGN) $(GRADE_DIR)/design_85.json > $(GRADE_DIR)/design_85.diff \
	    || { cat $(GRADE_DIR)/design_85.diff; echo "check-grade-design: $(GRADE_DESIGN) differs from what scripts/grade_design.py writes (make grade-design)"; exit 1; }
	@echo "check-grade-design: $(GRADE_DESIGN) equals what scripts/grade_design.py writes"
	@python3 scripts/grade_design.py design.json constraints/barbtail_dir.func.sdc $(GRADE_DIR)/design_compact.json flow/outline_compact.tcl
	@diff -u $(COMPACT_DESIGN) $(GRADE_DIR)/design_compact.json > $(GRADE_DIR)/design_compact.diff \
	    || { cat $(GRADE_DIR)/design_compact.diff; echo "check-grade-design: $(COMPACT_DESIGN) differs from what scripts/grade_design.py writes (make grade-design)"; exit 1; }
	@echo "check-grade-design: $(COMPACT_DESIGN) equals what scripts/grade_design.py writes"

# A copy that still gives the product's period must fail the check.
check-grade-design-case:
	@mkdir -p $(GRADE_DIR)
	@sed -f tests/cases/grade_design/stale_period.sed $(GRADE_DESIGN) > $(GRADE_DIR)/stale.json
	@! cmp -s $(GRADE_DESIGN) $(GRADE_DIR)/stale.json || { echo "check-grade-design-case: the edit changes nothing"; exit 1; }
	@! $(MAKE) --no-print-directory check-grade-design GRADE_DESIGN=$(GRADE_DIR)/stale.json > $(GRADE_DIR)/case.log 2>&1 \
	    || { echo "check-grade-design-case: the check passed a stale copy"; exit 1; }
	@grep -m1 '^check-grade-design: .* differs from' $(GRADE_DIR)/case.log
	@grep '^[-+] .*_ns' $(GRADE_DIR)/case.log

# The ten worst setup paths of func at ss and the five worst hold paths at ff, for the run record,
# on the last whole sign-off run's database and parasitics.
.PHONY: worst-paths
worst-paths:
	@for corner in ss ff; do \
	    SIGNOFF_OUT=$(SIGNOFF_OUT) PATHS_CORNER=$$corner openroad -no_splash -no_init -exit scripts/worst_paths.tcl \
	        > $(BUILD)/worst_paths_$$corner.rpt 2>&1 || { tail -5 $(BUILD)/worst_paths_$$corner.rpt; exit 1; }; \
	    grep -q 'slack\|MET\|VIOLATED' $(BUILD)/worst_paths_$$corner.rpt || { echo "worst-paths: no paths at $$corner"; exit 1; }; \
	    echo "worst-paths: $(BUILD)/worst_paths_$$corner.rpt"; \
	done

# The worst setup and hold path of each path group in every mode and corner, read from the timing
# reports of a sign-off run, as a table for its record.
.PHONY: worst-path-table
worst-path-table:
	@python3 scripts/worst_path_table.py $(SIGNOFF_OUT)/timing > $(BUILD)/worst_path_table.rst \
	    || { cat $(BUILD)/worst_path_table.rst; exit 1; }
	@tail -1 $(BUILD)/worst_path_table.rst

# The mode, corner and pair of register clock pins that give sign-off's clock_skew_ns, read from
# the clock pin latencies of the last whole sign-off run of the layout's configuration.
.PHONY: skew-pair
skew-pair:
	@python3 scripts/skew_pair.py $(SIGNOFF_OUT) > $(LAYOUT_BUILD)/skew_pair.txt || { cat $(LAYOUT_BUILD)/skew_pair.txt; exit 1; }
	@grep 'largest' $(LAYOUT_BUILD)/skew_pair.txt

# Cell area inside and outside the centre band and the planned reset trees of the final layout,
# for the run record.
.PHONY: band-report
band-report:
	@KIT_VIEWS=$(BUILD)/kit FLOW_BUILD=$(LAYOUT_BUILD)/flow openroad -no_init -exit scripts/band_report.tcl \
	    > $(LAYOUT_BUILD)/band_report.txt 2>&1 || { tail -5 $(LAYOUT_BUILD)/band_report.txt; exit 1; }
	@grep -E '^(band|reset trees):' $(LAYOUT_BUILD)/band_report.txt
