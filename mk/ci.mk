# CONTINUOUS INTEGRATION
CI_DIR := $(BUILD)/ci
CI_SIGNOFF_CHECKS := lock,design,bench,coverage,mutants
CI_PLACE_TARGET ?= place
PLACED_DEF ?= $(BUILD)/flow/barbtail_dir.place.def
CI_STEPS := design-bench gate-check synth place equivalence early floorplan route final-equivalence \
            layout-checks scan-shift reset-x idle-power
SIGNOFF_CONFIG := signoff/barbtail_dir.toml

# THREADS
# The layout keeps THREADS. The sign-off runs beside it get what is left of the 15 cores.
CI_SIDE_THREADS ?= 6
CI_POWER_BUILD_JOBS ?= 8

# ORDER
# A step starts once the steps listed for it have ended, passed or failed. Synthesis, placement,
# routing and both equivalence runs check the flow's stamps and may rebuild stages, so they run one
# after another. The sign-off runs before routing share a lane, and so do the short checks of the
# routed design, while the idle power run takes the longest path alone.
CI_AFTER_place := synth
CI_AFTER_route := place
CI_AFTER_equivalence := route
CI_AFTER_final-equivalence := equivalence
CI_AFTER_design-bench := gate-check
CI_AFTER_early := place design-bench
CI_AFTER_floorplan := early
CI_AFTER_scan-shift := final-equivalence
CI_AFTER_reset-x := scan-shift
CI_AFTER_layout-checks := reset-x
CI_AFTER_idle-power := route

# A step left out of CI_STEPS passes its place in the order on to the steps before it.
ci_before = $(sort $(foreach step,$(CI_AFTER_$(1)),$(if $(filter $(step),$(CI_STEPS)),$(step),$(call ci_before,$(step)))))
ci_result = $(patsubst %,$(CI_DIR)/%.result,$(1))

$(foreach step,$(CI_STEPS),$(eval $(call ci_result,$(step)): $(call ci_result,$(call ci_before,$(step)))))

.PHONY: ci ci-steps $(addprefix ci-,$(CI_STEPS))

# Every step runs, even after a failure, so that one landing shows all that is broken. A step
# whose inputs are missing fails on its own, and one that leaves no result behind counts as
# failed. A failing step is counted and makes the run exit non-zero, as this shows:
# MAKEFILES=tests/cases/ci_failing_step.mk make ci CI_STEPS='failing beside after-failing'
ci:
	@mkdir -p $(CI_DIR)
	@rm -f $(CI_DIR)/*.result
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j -k -Otarget ci-steps CI_START=$$start; \
	wall=$$(( $$(date +%s) - start )); passed=0; failed=0; total=0; \
	echo "ci: step, result, seconds, start and end in seconds from the start of the run"; \
	for step in $(CI_STEPS); do \
	    if read -r result seconds first last < $(CI_DIR)/$$step.result 2> /dev/null; then \
	        total=$$((total + seconds)); \
	    else \
	        result=FAIL; seconds=-; first=-; last=-; \
	    fi; \
	    if [ "$$result" = PASS ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	    printf 'ci: %-18s %s %6s s %6s %6s\n' $$step $$result $$seconds $$first $$last; \
	done; \
	echo "ci: $$total s of steps in $$wall s"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-steps: $(call ci_result,$(CI_STEPS))

# Each step runs in a make of its own with one job and without -k, as it would alone, and logs to
# its own file.
$(CI_DIR)/%.result:
	@first=$$(( $$(date +%s) - $(CI_START) )); \
	if $(MAKE) --no-print-directory -j1 -S -Onone ci-$* > $(CI_DIR)/$*.log 2>&1; then result=PASS; else result=FAIL; fi; \
	last=$$(( $$(date +%s) - $(CI_START) )); \
	echo "$$result $$((last - first)) $$first $$last" > $@; \
	echo "ci: $* $$result in $$((last - first)) s"; \
	test $$result = PASS || tail -25 $(CI_DIR)/$*.log

# STEPS
ci-design-bench:
	signoff run $(SIGNOFF_CONFIG) -j $(CI_SIDE_THREADS) --only $(CI_SIGNOFF_CHECKS) --out $(BUILD)/signoff-ci-bench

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
	signoff run $(SIGNOFF_CONFIG) -j $(CI_SIDE_THREADS) --early $(PLACED_DEF) --out $(BUILD)/signoff-ci-early

ci-floorplan:
	$(MAKE) --no-print-directory check-floorplan

# The routed design: clock tree, routing and ECO to the final DEF, with the timing of both modes,
# then the own checks of the routed design. The GDS merge and the whole sign-off run stay out of
# CI for their time (make signoff runs them).
ci-route:
	$(MAKE) --no-print-directory finish final-report

ci-final-equivalence:
	$(MAKE) --no-print-directory equivalence-final

# The checks read the final layout and write files of their own, so they run side by side, each
# corner of the skew check in its own session.
CI_LAYOUT_CHECKS := rule-report-pending utilization clock-skew clock-tree

ci-layout-checks:
	$(MAKE) --no-print-directory -j -k -Otarget \
	    $(patsubst clock-skew,$(addprefix ci-clock-skew-,$(SKEW_CORNERS)),$(CI_LAYOUT_CHECKS))

ci-clock-skew-%:
	$(MAKE) --no-print-directory clock-skew SKEW_CORNERS=$*

ci-scan-shift:
	$(MAKE) --no-print-directory scan-shift

ci-reset-x:
	$(MAKE) --no-print-directory reset-x

# The power bench is compiled with more jobs first, since it lies on the longest path. The
# analysis then runs with its usual thread count.
ci-idle-power:
	$(MAKE) --no-print-directory POWER_THREADS=$(CI_POWER_BUILD_JOBS) $(POWER_BENCH)
	$(MAKE) --no-print-directory idle-power
