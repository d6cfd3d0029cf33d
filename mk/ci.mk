# CONTINUOUS INTEGRATION
CI_DIR := $(BUILD)/ci
CI_SIGNOFF_CHECKS := lock,design,bench,coverage,mutants
CI_PLACE_TARGET ?= place
PLACED_DEF ?= $(BUILD)/flow/barbtail_dir.place.def
CI_STEPS := design-bench synth place equivalence early floorplan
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
