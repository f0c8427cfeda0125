# Shingle-LHF build: the tool commands of each step are in tools/*.mk

SHELL := /bin/bash
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME

# A step that fails leaves no result behind for the next make to take as done
.DELETE_ON_ERROR:

# Every result, from the committed files
all: synth place picture check_plan equiv-synth equiv-placed early

# Chip GDS by open tools, ahead of the hand-off views that copy it
include flow/gds.mk

# The equivalence jobs name the other steps' results, so their include comes last
include $(sort $(filter-out tools/eq.mk,$(wildcard tools/*.mk))) tools/eq.mk
include flow/own_checks.mk
include flow/handoff_checks.mk
include flow/package.mk
include eco/eco1.mk
include eco/eco2.mk
include shingle8/shingle8.mk
include shingle8/function.mk
include shingle8_125/shingle8_125.mk
include shingle8_rev3/shingle8_rev3.mk
include shingle8_rev3/checks.mk

SIGNOFF_CORES ?= 4
CI_DIR        := build/ci

# Checks of every landing: shingle's and release 1.1's in this order, beside
# them the derivative's, whose placed layout the speed grade's early check
# then reads, with the revision's proofs and core bench, and beside both the
# speed grade's bench followed by the revision's function checks and flow.
# The package check then reads all four placed dies.
ci: export SYNTH_THREADS = 4
ci:
	$(MAKE) --no-print-directory -j 3 ci-releases ci-derivative ci-grade
	CHECKS_DIR=build/checks/ci-package scripts/run_checks.sh package-check

ci-releases: export CHECKS_DIR = build/checks/ci
ci-releases:
	scripts/run_checks.sh signoff-function eco1-function unit eco1-unit-spi-regs flow-ci equiv-placed early-placed check_plan check-scan-placed scan-shift

ci-derivative: export CHECKS_DIR = build/checks/ci-g8
ci-derivative:
	scripts/run_checks.sh g8-function g8-unit-spi-regs g8-flow-ci g8-equiv-placed g8-early-placed g8-check-plan-placed \
	  g8-netlist-benches g125-early-placed g8r3-unit-idle-gates g8r3-gate-proofs

ci-grade: export CHECKS_DIR = build/checks/ci-g125
ci-grade:
	scripts/run_checks.sh g125-function group-slack-case g8r3-function g8r3-flow-ci g8r3-equiv-placed g8r3-early-placed \
	  g8r3-check-plan-placed g8r3-netlist-benches

# RTL and testbench
signoff-function:
	signoff run signoff/shingle.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/function

# The release 1.1 RTL and bench, patched in a copy
eco1-function: eco1-src
	signoff run signoff/shingle_eco1.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/eco1-function

# Synthesis through global placement. The stages stop at an untimed port or
# endpoint, a constraint that matches nothing, an illegal macro or an
# unconnected supply.
flow-ci: $(PNR_DIR)/6_global_place.odb

# Constraints of the globally placed design in every mode and corner
early-placed: $(PNR_DIR)/6_global_place.def
	signoff run signoff/shingle.toml -j $(SIGNOFF_CORES) --early $< --out $(CI_DIR)/early

# Chains of the globally placed design
check-scan-placed: $(PNR_DIR)/6_global_place.def
	$(MAKE) --no-print-directory check_scan CHECK_DEF=$<

# Constraints of the legally placed design
early: $(PNR_DIR)/7_detail_place.def
	signoff run signoff/shingle.toml -j $(SIGNOFF_CORES) --early $<

# Sign-off: every result rebuilt to GDS, then the sign-off command and the
# project's own checks on the final layouts of all six configurations.
# Release 1.0 is rebuilt and held to its digests, the release 1.1 ECO is made
# on its layout and held to its own, release 1.2 is cleaned up from 1.1 and
# held to its digests, release 2.0, the derivative shingle8, is built to its
# hand-off views and held to its digests, release 2.1, its speed grade
# shingle8_125 on the same layout, gets its own views and is held to the
# same digests, and release 2.2, the revision shingle8_rev3, is built to its
# views and held to its own. The runs of 1.2, 2.0, 2.1 and 2.2 count the
# kit's extra rules on one thread for most of their time. At most three
# sign-off runs go at once, since four side by side outgrew the machine's
# 47 GB and one was killed for memory, in three lanes of about the same
# length: 1.0's run and then 1.1's with the releases' checks, 1.2's and then
# 2.2's, and 2.0's and then 2.1's.
SIGNOFF_OUT ?= build/signoff/shingle

signoff: export SYNTH_THREADS = 8
signoff:
	scripts/run_checks.sh route gds handoff release1-rebuilt eco1 release11-rebuilt eco2 release12-rebuilt \
	  g8-handoff release20-rebuilt g125-handoff release21-rebuilt g8r3-handoff release22-rebuilt
	$(MAKE) --no-print-directory -j 3 signoff-release12-22 signoff-releases signoff-release20-21

signoff-release12-22:
	status=0; \
	$(MAKE) --no-print-directory signoff-release12 || status=1; \
	$(MAKE) --no-print-directory signoff-release22 || status=1; \
	exit $$status

signoff-release20-21:
	status=0; \
	$(MAKE) --no-print-directory signoff-release20 || status=1; \
	$(MAKE) --no-print-directory signoff-release21 || status=1; \
	exit $$status

signoff-release12: export CHECKS_DIR = build/checks/release12
signoff-release12:
	scripts/run_checks.sh eco2-signoff-run eco2-clock-gates

signoff-releases:
	scripts/run_checks.sh signoff-run eco1-signoff-run signoff-scripts check-scan-final scan-shift-final \
	  eco1-scripts scan-enable-tree eco2-scripts

signoff-release20: export CHECKS_DIR = build/checks/release20
signoff-release20: export G8_SIGNOFF_CORES = 4
signoff-release20:
	scripts/run_checks.sh g8-signoff-run g8-scripts g8-readback package-check-final

signoff-release21: export CHECKS_DIR = build/checks/release21
signoff-release21: export G125_SIGNOFF_CORES = 6
signoff-release21:
	scripts/run_checks.sh g125-signoff-run g125-groups g125-scripts g125-readback

signoff-release22: export CHECKS_DIR = build/checks/release22
signoff-release22: export G8R3_SIGNOFF_CORES = 6
signoff-release22:
	scripts/run_checks.sh g8r3-signoff-run g8r3-scripts g8r3-readback

# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the run
SIGNOFF_FLAGS ?=

signoff-run:
	signoff run signoff/shingle.toml -j 8 --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS)

check-scan-final: $(PNR_DIR)/final.def
	$(MAKE) --no-print-directory check_scan CHECK_DEF=$<

scan-shift-final: $(PNR_DIR)/final.v
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$<

.PHONY: all ci ci-releases ci-derivative ci-grade eco1-function signoff signoff-release12 signoff-release12-22 signoff-release20-21 signoff-releases signoff-release20 signoff-release21 signoff-release22 signoff-run check-scan-final scan-shift-final signoff-function flow-ci early-placed early check-scan-placed
