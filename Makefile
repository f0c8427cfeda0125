# Shingle-LHF build: the tool commands of each step are in tools/*.mk

SHELL := /bin/bash
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME

# A step that fails leaves no result behind for the next make to take as done
.DELETE_ON_ERROR:

# Every part to its hand-off views, from the committed files
all: g10-handoff g8-handoff g125-handoff g8r3-handoff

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
include shingle10/shingle10.mk
include eco/port_tests.mk

SIGNOFF_CORES ?= 4
CI_DIR        := build/ci

# Checks of every landing, in three lanes: the ten-group part's, the eight-
# group part's, whose placed layout the speed grade's early check then reads,
# with the revision's proofs and core bench, and the speed grade's bench
# followed by the revision's function checks and flow. The package check then
# reads all four placed dies.
ci: export SYNTH_THREADS = 4
ci:
	$(MAKE) --no-print-directory -j 3 ci-ten ci-derivative ci-grade
	CHECKS_DIR=build/checks/ci-package scripts/run_checks.sh package-check

ci-ten: export CHECKS_DIR = build/checks/ci
ci-ten:
	scripts/run_checks.sh g10-function mends-before unit g10-unit-spi-regs g10-flow-ci g10-equiv-placed g10-early-placed \
	  g10-check-plan-placed g10-check-scan-placed

ci-derivative: export CHECKS_DIR = build/checks/ci-g8
ci-derivative:
	scripts/run_checks.sh g8-function g8-unit-spi-regs g8-flow-ci g8-equiv-placed g8-early-placed g8-check-plan-placed \
	  g8-netlist-benches g125-early-placed g8r3-unit-idle-gates g8r3-gate-proofs

ci-grade: export CHECKS_DIR = build/checks/ci-g125
ci-grade:
	scripts/run_checks.sh g125-function g125-port-faults group-slack-case g8r3-function g8r3-flow-ci g8r3-equiv-placed \
	  g8r3-early-placed g8r3-check-plan-placed g8r3-netlist-benches

# Sign-off: every part rebuilt to GDS and its hand-off views, then the
# sign-off command and the project's own checks on the final layouts of the
# four configurations: the ten-group part shingle10, the eight-group part
# shingle8, its speed grade shingle8_125 on the same layout, and the
# revision shingle8_rev3. Each run counts the kit's extra rules on one thread
# for most of its time. At most three go at once, since four side by side
# outgrew the machine's 47 GB, in three lanes: the ten-group part's, the
# eight-group part's and then its speed grade's, and the revision's.
RELEASE_DIGEST_CHECKS := release14-rebuilt release26-rebuilt release27-rebuilt release28-rebuilt

signoff: export SYNTH_THREADS = 8
signoff:
	scripts/run_checks.sh g10-handoff g8-handoff g125-handoff g8r3-handoff $(RELEASE_DIGEST_CHECKS)
	$(MAKE) --no-print-directory -j 3 signoff-ten signoff-eight signoff-revision

signoff-ten: export CHECKS_DIR = build/checks/ten
signoff-ten: export G10_SIGNOFF_CORES = 6
signoff-ten:
	scripts/run_checks.sh g10-signoff-run g10-scripts g10-readback

signoff-eight:
	status=0; \
	$(MAKE) --no-print-directory signoff-eight-115 || status=1; \
	$(MAKE) --no-print-directory signoff-eight-125 || status=1; \
	exit $$status

signoff-eight-115: export CHECKS_DIR = build/checks/eight
signoff-eight-115: export G8_SIGNOFF_CORES = 4
signoff-eight-115:
	scripts/run_checks.sh g8-signoff-run g8-scripts g8-readback package-check-final

signoff-eight-125: export CHECKS_DIR = build/checks/eight-125
signoff-eight-125: export G125_SIGNOFF_CORES = 6
signoff-eight-125:
	scripts/run_checks.sh g125-signoff-run g125-groups g125-scripts g125-readback

signoff-revision: export CHECKS_DIR = build/checks/revision
signoff-revision: export G8R3_SIGNOFF_CORES = 6
signoff-revision:
	scripts/run_checks.sh g8r3-signoff-run g8r3-scripts g8r3-readback

# Each bench test of the port mends and of the tag deadline fails on the
# part's sources without its mends, with the tests' patches alone applied
mends-before: g10-tests-before g8-tests-before g8r3-tests-before g10-deadline-before g8-deadline-before g8r3-deadline-before

# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the run
SIGNOFF_FLAGS ?=

# Shared stages of every part's checks, with the part's flow variables:
# synthesis through global placement, whose stages stop at an untimed port or
# endpoint, a constraint that matches nothing, an illegal macro or an
# unconnected supply, and the chains of the placed layout
flow-ci: $(PNR_DIR)/6_global_place.odb

check-scan-placed: $(PNR_DIR)/6_global_place.def
	$(MAKE) --no-print-directory check_scan CHECK_DEF=$<

# Releases 1.0 to 1.2 as they were signed off, kept outside CI and make
# signoff: release 1.0's RTL and bench, release 1.1's patched copy, and the
# constraints and sign-off run of release 1.0's layout
signoff-function:
	signoff run signoff/shingle.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/function

eco1-function: eco1-src
	signoff run signoff/shingle_eco1.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/eco1-function

early-placed: $(PNR_DIR)/6_global_place.def
	signoff run signoff/shingle.toml -j $(SIGNOFF_CORES) --early $< --out $(CI_DIR)/early

early: $(PNR_DIR)/7_detail_place.def
	signoff run signoff/shingle.toml -j $(SIGNOFF_CORES) --early $<

SIGNOFF_OUT ?= build/signoff/shingle

signoff-run:
	signoff run signoff/shingle.toml -j 8 --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS)

check-scan-final: $(PNR_DIR)/final.def
	$(MAKE) --no-print-directory check_scan CHECK_DEF=$<

scan-shift-final: $(PNR_DIR)/final.v
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$<

.PHONY: all ci ci-ten ci-derivative ci-grade signoff signoff-ten signoff-eight signoff-eight-115 signoff-eight-125 \
  signoff-revision mends-before flow-ci check-scan-placed signoff-function eco1-function early-placed early signoff-run \
  check-scan-final scan-shift-final
