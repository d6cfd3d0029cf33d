# CONTINUOUS INTEGRATION
CI_DIR := $(BUILD)/ci
CI_SIGNOFF_CHECKS := lock,design,bench,coverage,mutants
CI_PLACE_TARGET ?= place
PLACED_DEF ?= $(BUILD)/flow/barbtail_dir.place.def
CI_STEPS := design-bench gate-check synth place equivalence early floorplan route final-equivalence \
            layout-checks scan-shift reset-x idle-power
SIGNOFF_CONFIG := signoff/barbtail_dir.toml

.PHONY: ci $(addprefix ci-,$(CI_STEPS))

# Every step runs, even after a failure, so that one landing shows all that is broken. A step
# whose inputs are missing fails on its own. A failing step is counted and makes the run exit
# non-zero, as MAKEFILES=tests/cases/ci_failing_step.mk make ci CI_STEPS=failing shows.
ci:
	@mkdir -p $(CI_DIR)
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory ci-$$step > $(CI_DIR)/$$step.log 2>&1; then \
	        result=PASS; passed=$$((passed + 1)); \
	    else \
	        result=FAIL; failed=$$((failed + 1)); tail -25 $(CI_DIR)/$$step.log; \
	    fi; \
	    echo "ci: $$step $$result in $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-design-bench:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only $(CI_SIGNOFF_CHECKS) --out $(BUILD)/signoff-ci-bench

ci-gate-check:
	$(MAKE) --no-print-directory gate-check

ci-synth:
	$(MAKE) --no-print-directory synth

ci-place:
	$(MAKE) --no-print-directory $(CI_PLACE_TARGET)

ci-equivalence:
	$(MAKE) --no-print-directory equivalence

ci-early:
	test -f $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(PLACED_DEF) --out $(BUILD)/signoff-ci-early

ci-floorplan:
	$(MAKE) --no-print-directory check-floorplan

# The routed design: clock tree, routing and ECO to the final DEF, with the timing of both modes,
# then the own checks of the routed design. The GDS merge and the whole sign-off run stay out of
# CI for their time (make signoff runs them).
ci-route:
	$(MAKE) --no-print-directory finish final-report

ci-final-equivalence:
	$(MAKE) --no-print-directory equivalence-final

ci-layout-checks:
	$(MAKE) --no-print-directory -k rule-report-pending utilization clock-skew

ci-scan-shift:
	$(MAKE) --no-print-directory scan-shift

ci-reset-x:
	$(MAKE) --no-print-directory reset-x

ci-idle-power:
	$(MAKE) --no-print-directory idle-power
