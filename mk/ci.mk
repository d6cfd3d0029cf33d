# CONTINUOUS INTEGRATION
# The RTL and its bench, the three sign-off configurations up to their early run, and the flow
# through placement on both outlines, the full one at the 85 MHz grade's constraints and the
# compact one at 78 MHz. Routing and the checks of the routed layouts are left to make signoff.
CI_DIR := $(BUILD)/ci
CI_SIGNOFF_CHECKS := lock,design,bench,coverage,mutants
CI_SIGNOFF_CHECKS_85 := lock,design
CI_SIGNOFF_CHECKS_COMPACT := lock,design
CI_PLACE_TARGET ?= place
PLACED_DEF ?= $(BUILD)/flow/barbtail_dir.place.def
PLACED_DEF_COMPACT ?= $(BUILD)/compact/flow/barbtail_dir.place.def
CI_NETLIST := $(BUILD)/flow/barbtail_dir.place.v
CI_STEPS := gate-check design-bench design-85 design-compact synth place equivalence equivalence-synth early early-85 \
            floorplan full-placement place-compact early-compact floorplan-compact scan-shift reset-x bench foreign-case \
            grade-design
SIGNOFF_CONFIG := signoff/barbtail_dir.toml
SIGNOFF_CONFIG_85 := signoff/barbtail_dir_85.toml
SIGNOFF_CONFIG_COMPACT := signoff/barbtail_dir_compact.toml

# THREADS
# The layout keeps THREADS. The sign-off runs beside it get what is left of the 15 cores.
CI_SIDE_THREADS ?= 6

# ORDER
# A step starts once the steps listed for it have ended, passed or failed. Synthesis, placement
# and both equivalence runs check the flow's stamps and may rebuild stages, so they run one after
# another, followed by the compact outline's placement, the gate-level runs of the placed netlist
# and the bench. Both grades share
# the RTL and the bench, so the bench, coverage and mutants run for the product alone. The
# sign-off runs share a second lane.
CI_AFTER_place := synth
CI_AFTER_equivalence := place
CI_AFTER_equivalence-synth := equivalence
CI_AFTER_full-placement := place-compact
CI_AFTER_place-compact := equivalence-synth
CI_AFTER_scan-shift := place-compact
CI_AFTER_reset-x := scan-shift
CI_AFTER_bench := reset-x
CI_AFTER_foreign-case := bench
CI_AFTER_grade-design := foreign-case
CI_AFTER_design-bench := gate-check
CI_AFTER_design-85 := design-bench
CI_AFTER_design-compact := design-85
CI_AFTER_early := place design-compact
CI_AFTER_early-85 := early
CI_AFTER_floorplan := early-85
CI_AFTER_early-compact := place-compact floorplan
CI_AFTER_floorplan-compact := early-compact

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
ci-gate-check:
	$(MAKE) --no-print-directory gate-check

ci-design-bench:
	signoff run $(SIGNOFF_CONFIG) -j $(CI_SIDE_THREADS) --only $(CI_SIGNOFF_CHECKS) --out $(BUILD)/signoff-ci-bench

ci-design-85:
	signoff run $(SIGNOFF_CONFIG_85) -j $(CI_SIDE_THREADS) --only $(CI_SIGNOFF_CHECKS_85) --out $(BUILD)/signoff-ci-design-85

ci-design-compact:
	signoff run $(SIGNOFF_CONFIG_COMPACT) -j $(CI_SIDE_THREADS) --only $(CI_SIGNOFF_CHECKS_COMPACT) --out $(BUILD)/signoff-ci-design-compact

ci-synth:
	$(MAKE) --no-print-directory synth

ci-place:
	$(MAKE) --no-print-directory $(CI_PLACE_TARGET)

ci-equivalence:
	$(MAKE) --no-print-directory equivalence

ci-equivalence-synth:
	$(MAKE) --no-print-directory equivalence-synth

ci-early:
	test -f $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) -j $(CI_SIDE_THREADS) --early $(PLACED_DEF) --out $(BUILD)/signoff-ci-early

ci-early-85:
	test -f $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG_85) -j $(CI_SIDE_THREADS) --early $(PLACED_DEF) --out $(BUILD)/signoff-ci-early-85

ci-floorplan:
	$(MAKE) --no-print-directory check-floorplan

ci-full-placement:
	$(MAKE) --no-print-directory check-full-placement check-full-placement-case

ci-place-compact:
	$(MAKE) --no-print-directory LAYOUT=compact $(CI_PLACE_TARGET)

ci-early-compact:
	test -f $(PLACED_DEF_COMPACT)
	signoff run $(SIGNOFF_CONFIG_COMPACT) -j $(CI_SIDE_THREADS) --early $(PLACED_DEF_COMPACT) --out $(BUILD)/signoff-ci-early-compact

ci-floorplan-compact:
	$(MAKE) --no-print-directory LAYOUT=compact check-floorplan check-power-sources

# The scan chains are stitched at placement, so both gate-level runs take the placed netlist.
ci-scan-shift:
	$(MAKE) --no-print-directory scan-shift NETLIST=$(CI_NETLIST)

ci-reset-x:
	$(MAKE) --no-print-directory reset-x NETLIST=$(CI_NETLIST)

ci-bench:
	$(MAKE) --no-print-directory bench

ci-foreign-case:
	$(MAKE) --no-print-directory bench-foreign-case bench-one-hot-case bench-ring-reset-case bench-ring-reset-faults

ci-grade-design:
	$(MAKE) --no-print-directory check-grade-design check-grade-design-case

# FULL OUTLINE
# Both outlines share the scripts, so a change made for the compact one must leave the full one as
# it was. Its placed DEF must be byte for byte that of release 1.5 (route-85-h, placed at 8 threads),
# and a DEF of the other outline must fail the comparison.
FULL_PLACEMENT_SHA256 := 74c8a3fd7f5e2c0cbb34f7ed554015c547dc1f400e7c131b8224f1e595da3eb9

.PHONY: check-full-placement check-full-placement-case
check-full-placement:
	@test -f $(PLACED_DEF) || { echo "check-full-placement: no placed DEF $(PLACED_DEF)"; exit 1; }
	@sum=$$(sha256sum $(PLACED_DEF) | cut -d' ' -f1); \
	    test "$$sum" = "$(FULL_PLACEMENT_SHA256)" \
	    || { echo "check-full-placement: $(PLACED_DEF) is $$sum, not release 1.5's placement"; exit 1; }
	@echo "check-full-placement: $(PLACED_DEF) is release 1.5's placement"

check-full-placement-case:
	@! $(MAKE) --no-print-directory check-full-placement PLACED_DEF=$(PLACED_DEF_COMPACT) > $(CI_DIR)/full_placement_case.log 2>&1 \
	    || { echo "check-full-placement-case: the compact outline's DEF passed"; exit 1; }
	@grep -m1 'not release 1.5' $(CI_DIR)/full_placement_case.log
