.PHONY: ci-failing ci-beside ci-after-failing
ci-failing:
	@echo "this step fails on purpose"
	@false

ci-beside:
	@sleep 2
	@echo "this step runs beside the failing one"

CI_AFTER_after-failing := failing

ci-after-failing:
	@test -f $(CI_DIR)/failing.result
	@echo "this step runs after the failing one: $$(cat $(CI_DIR)/failing.result)"
