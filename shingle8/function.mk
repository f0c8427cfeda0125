# Function checks of the derivative: the sign-off command's RTL and bench
# groups on the patched copy

g8-function: g8-src
	signoff run signoff/shingle8.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/g8-function

.PHONY: g8-function
