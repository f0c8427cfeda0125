# Checks of the revision's root gates: the gate proofs and the idle bench

G8R3_FORMAL := $(G8R3_DIR)/formal

# Every new root gate holds its registers while its enable is low, and each
# twin with one busy term taken out of an enable fails
g8r3-gate-proofs: g8r3-src
	@bash tests/formal_rev3/prove.sh $(G8R3_SRC)/rtl $(G8R3_FORMAL) && echo "g8r3-gate-proofs PASS" || \
	  { echo "g8r3-gate-proofs FAIL"; exit 1; }

# BIST refused in idle and RUN cleared in mid-pixel, on the revision's core.
# G8R3_UNIT_RTL points the bench at another RTL folder, such as a copy with a
# faulty enable, where it must fail.
G8R3_UNIT_RTL  ?= $(G8R3_SRC)/rtl
G8R3_UNIT_LIST := $(G8R3_DIR)/unit/idle_gates.f

g8r3-unit-idle-gates: g8r3-src
	@mkdir -p $(dir $(G8R3_UNIT_LIST))
	@sed -e 's|^rtl/|$(G8R3_UNIT_RTL)/|' tests/rev3/idle_gates.f > $(G8R3_UNIT_LIST)
	$(MAKE) --no-print-directory listed-bench BENCH_LIST=$(G8R3_UNIT_LIST) BENCH_TOP=idle_gates_tb

.PHONY: g8r3-gate-proofs g8r3-unit-idle-gates

# Release 2.0's proofs of the mutants that no bench catches, on the
# revision's sources, with the receiver's harness built on its root gate.
# G8R3_MUTANT_DIR points the proofs at another tree holding src/rtl, such as
# a copy with a faulty reset, where they must fail.
G8R3_MUTANT_DIR          ?= $(G8R3_DIR)
G8R3_MUTANT_FORMAL       := $(G8R3_MUTANT_DIR)/tests/formal
G8R3_MUTANT_FORMAL_PATCH := shingle8_rev3/mutant_proofs.patch

g8r3-mutant-proofs: g8r3-src
	@rm -rf $(G8R3_MUTANT_FORMAL) && mkdir -p $(G8R3_MUTANT_FORMAL)
	@cp tests/formal/* $(G8R3_MUTANT_FORMAL)/
	@patch -s -p3 -d $(G8R3_MUTANT_FORMAL) < $(G8_FORMAL_PATCH)
	@patch -s -p3 -d $(G8R3_MUTANT_FORMAL) < $(G8R3_MUTANT_FORMAL_PATCH)
	@bash $(G8R3_MUTANT_FORMAL)/prove.sh $(G8R3_MUTANT_DIR)/own/formal && echo "g8r3-mutant-proofs PASS" || \
	  { echo "g8r3-mutant-proofs FAIL"; exit 1; }

.PHONY: g8r3-mutant-proofs
