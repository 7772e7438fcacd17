# The landing checks that CI runs (the README's test command)
.PHONY: ci
ci:
	scripts/ci.sh
