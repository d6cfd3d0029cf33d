.PHONY: ci-failing
ci-failing:
	@echo "this step fails on purpose"
	@false
