# CI
# The test command. It runs every step and ends with a line of passed and failed counts.
ci:
	bash scripts/ci.sh
.PHONY: ci
