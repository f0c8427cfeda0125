# Speed grade shingle8_125: the eight-group die at a 125 MHz core clock and an
# event bus of up to 62.5 MHz. Its sources are release 2.0's patched copy with
# one more patch on the bench's clocks; every result of its own goes under
# build/g8_125.

G125_DIR     := build/g8_125
G125_SRC     := $(G125_DIR)/src
G125_PATCHES := $(G8_PATCHES) shingle8_125/bench_clocks.patch
G125_DESIGN  := shingle8_125/design.json
G125_SDC     := constraints/shingle8_125
G125_MODES   := func shift capture bist scan_enable
G125_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

# Patched copy, as for the derivative, made apart from the derivative's so
# that both can be made at once. The grade's own patch may touch the bench
# alone, so the RTL is release 2.0's copy, and the bench must run its event
# clock at 16.0 ns.
g125-src:
	@if grep '^+++ ' shingle8_125/bench_clocks.patch | grep -v '^+++ b/tb/'; then \
	  echo "g125-src: shingle8_125/bench_clocks.patch touches more than the bench"; exit 1; fi
	@rm -rf $(G125_SRC).new && mkdir -p $(G125_SRC).new
	@cp -r rtl model tb $(G125_SRC).new/
	@for patch in $(G125_PATCHES); do patch -s -p1 -d $(G125_SRC).new < $$patch || exit 1; done
	@mkdir -p $(G125_SRC)
	@rsync -rc --delete $(G125_SRC).new/ $(G125_SRC)/
	@rm -rf $(G125_SRC).new
	@grep -q 'real event_period = 16.0;' $(G125_SRC)/tb/shingle_tb.sv || { echo "g125-src: the bench's event clock is not 16.0 ns"; exit 1; }
	@echo "patched sources in $(G125_SRC)"

.PHONY: g125-src

# Worst setup and hold slack of every clock group and port group, in every
# mode at every corner, on a sign-off run's layout and parasitics.
# GROUP_SIGNOFF is the run, GROUP_SDC the folder of the modes' SDC files and
# GROUP_DIR the output.
GROUP_SIGNOFF ?= $(G125_DIR)/g3-timing
GROUP_SDC     ?= $(G125_SDC)
GROUP_DIR     ?= $(G125_DIR)/groups/125
GROUP_JOBS    ?= 8

group-slack:
	@test -f $(GROUP_SIGNOFF)/layout/final.odb || { echo "group-slack FAIL: no sign-off layout in $(GROUP_SIGNOFF)"; exit 1; }
	@rm -rf $(GROUP_DIR) && mkdir -p $(GROUP_DIR)
	@for mode in $(G125_MODES); do for corner in $(G125_CORNERS); do echo "$$mode $$corner"; done; done | \
	  xargs -P $(GROUP_JOBS) -L 1 sh -c 'SIGNOFF_DIR=$(GROUP_SIGNOFF) MODE=$$0 CORNER=$$1 SDC_FILE=$(GROUP_SDC)/$$0.sdc \
	    TSV_FILE=$(GROUP_DIR)/$$0_$$1.tsv $(OPENROAD) -no_splash -exit scripts/group_slack.tcl > $(GROUP_DIR)/$$0_$$1.log 2>&1' || true
	@python3 scripts/group_slack_table.py --set "$(or $(GROUP_LABEL),$(GROUP_DIR))" $(GROUP_DIR)

.PHONY: group-slack

# Review G3: release 2.0's routed layout with the speed grade's constraints,
# beside the same layout and parasitics with release 2.0's own, before any
# layout decision. The timing run reads release 2.0's netlist, DEF and GDS.
G125_G3 := $(G125_DIR)/g3-timing

g125-g3-timing: release20-rebuilt
	signoff run signoff/shingle8_125.toml -j 8 --only timing --out $(G125_G3)

g125-g3-groups:
	@$(MAKE) --no-print-directory group-slack GROUP_SIGNOFF=$(G125_G3) GROUP_SDC=$(G125_SDC) \
	  GROUP_DIR=$(G125_DIR)/groups/125 GROUP_LABEL="2.0 layout at 125 MHz" > /dev/null || true
	@$(MAKE) --no-print-directory group-slack GROUP_SIGNOFF=$(G125_G3) GROUP_SDC=constraints \
	  GROUP_DIR=$(G125_DIR)/groups/115 GROUP_LABEL="2.0 at 115 MHz" > /dev/null || true
	@python3 scripts/group_slack_table.py --set "2.0 layout at 125 MHz" $(G125_DIR)/groups/125 \
	  --set "2.0 at 115 MHz" $(G125_DIR)/groups/115 --rst $(G125_DIR)/groups/g3_table.rst

.PHONY: g125-g3-timing g125-g3-groups

# Release 2.0's final layout timed by the layout flow under the speed grade's
# constraints in every mode and corner: the flow's figures that the grade's
# read-back compares with
G125_FLOW_TIMING := $(G125_DIR)/flow/final_timing.log

g125-flow-timing:
	$(MAKE) --no-print-directory final-timing TIMING_DB=$(G8_PNR)/final.odb TIMING_SDC=$(G125_SDC)/func.sdc \
	  TIMING_LOG=$(G125_FLOW_TIMING) FLOW_SETTINGS=shingle8_125/settings.tcl

.PHONY: g125-flow-timing

# Hand-off views of the speed grade by release 2.0's rules, in a folder of
# their own: release 2.0's GDS, LEF, netlist and SPEF, the five speed-grade
# SDCs, and Liberty at three corners timed under them, with the east outputs'
# arcs from out_clk at 16.0 ns
G125_HANDOFF := HANDOFF_DIR=$(G125_DIR)/handoff HANDOFF_DEF=$(G8_PNR)/final.def HANDOFF_GDS=$(G8_PNR)/shingle.gds \
  HANDOFF_SDC=$(G125_SDC)/func.sdc HANDOFF_SDC_DIR=$(G125_SDC) HANDOFF_SDC_INPUTS=$(G125_SDC)/periods.sdc \
  HANDOFF_MODES="$(G125_MODES)" HANDOFF_FORWARDED_CLOCK="out_clk clk 2" FLOW_SETTINGS=shingle8_125/settings.tcl

g125-handoff: g8-gds
	$(MAKE) --no-print-directory handoff $(G125_HANDOFF)

# Read-back of the grade's views: the flat worst slack held to the flow's
# timing of the same layout under the grade's constraints, the arcs from
# out_clk to the flat timing, and the LEF against the GDS
g125-readback: g125-flow-timing
	@$(MAKE) --no-print-directory handoff-readback $(G125_HANDOFF) HANDOFF_CHECKS_DIR=$(G125_DIR)/handoff_checks \
	  READBACK_FLOW_LOG=$(G125_FLOW_TIMING); \
	status=$$?; \
	sed -n '/^Worst slack of the flat read/,/^$$/p' $(G125_DIR)/handoff_checks/readback/report.txt; \
	tail -n 1 $(G125_DIR)/handoff_checks/readback/report.txt; \
	$(MAKE) --no-print-directory lef-gds $(G125_HANDOFF) HANDOFF_CHECKS_DIR=$(G125_DIR)/handoff_checks || status=1; \
	exit $$status

.PHONY: g125-handoff g125-readback

# Sign-off of the speed grade, the kit's extra rules counted
G125_SIGNOFF       := build/signoff/shingle8_125
G125_SIGNOFF_CORES ?= 8

g125-signoff-run: g125-src
	signoff run signoff/shingle8_125.toml -j $(G125_SIGNOFF_CORES) --out $(G125_SIGNOFF) $(SIGNOFF_FLAGS)

.PHONY: g125-signoff-run

# Netlist benches of the speed grade: the derivative's patch and then the
# core clock at 8.0 ns and the event clock at 16.0 ns, in a copy of their own
# so that the derivative's checks can run beside them
G125_NETLIST_TB    := $(G125_DIR)/tests/netlist
G125_NETLIST_PATCH := shingle8_125/netlist_clocks.patch

g125-netlist-tb:
	@rm -rf $(G125_NETLIST_TB) && mkdir -p $(G125_NETLIST_TB)
	@cp tests/netlist/* $(G125_NETLIST_TB)/
	@patch -s -p3 -d $(G125_NETLIST_TB) < $(G8_NETLIST_PATCH)
	@patch -s -p3 -d $(G125_NETLIST_TB) < $(G125_NETLIST_PATCH)
	@for bench in bist_tb power_tb; do grep -q 'localparam int GROUPS = 8;' $(G125_NETLIST_TB)/$$bench.sv || \
	  { echo "g125-netlist-tb: $$bench does not set GROUPS = 8"; exit 1; }; done
	@for bench in bist_tb power_tb reset_x_tb; do \
	  grep -q 'real core_period = 8.0;' $(G125_NETLIST_TB)/$$bench.sv && \
	  grep -q 'real event_period = 16.0;' $(G125_NETLIST_TB)/$$bench.sv || \
	  { echo "g125-netlist-tb: $$bench does not run at 8.0 and 16.0 ns"; exit 1; }; done
	@echo "patched netlist benches in $(G125_NETLIST_TB)"

.PHONY: g125-netlist-tb

# IR maps of both rails from the grade's sign-off run, for example
# G125_IR_RUN='run 26'
G125_IR_RUN ?=

g125-ir-maps:
	$(MAKE) --no-print-directory ir-maps IR_DIR=$(G125_SIGNOFF)/ir IR_DEF=$(G8_PNR)/final.def \
	  IR_RUN="$(G125_IR_RUN)" IR_PNG=doc/shingle8_125_ir

.PHONY: g125-ir-maps

# The project's own checks on the speed grade at 125 MHz: release 2.0's
# final netlist and layout, the netlist benches at 8.0 ns, the grade's
# constraints and the grade's sign-off parasitics. The clock gates are read
# in all five modes.
G125_OWN     := $(G125_DIR)/own
G125_SCRIPTS := bist-netlist reset-x power-idle clock-tree-power gate-share spare-distance fill-coverage clock-gates \
  check_scan scan-shift g125-mutant-proofs g125-scan-enable-tree g125-check-plan g125-cs-race g125-port-faults

g125-scripts: export CHECKS_DIR = $(G125_DIR)/checks
g125-scripts: export OWN_CHECKS_DIR = $(G125_OWN)
g125-scripts: export FLOW_SETTINGS = shingle8_125/settings.tcl
g125-scripts: export GATE_NETLIST = $(G8_PNR)/final.v
g125-scripts: export LAYOUT_DEF = $(G8_PNR)/final.def
g125-scripts: export CHECK_DEF = $(G8_PNR)/final.def
g125-scripts: export SIGNOFF_OUT = $(G125_SIGNOFF)
g125-scripts: export SCAN_NETLIST = $(G8_PNR)/final.v
g125-scripts: export SCAN_REPORT = $(G8_PNR)/scan_chains.rpt
g125-scripts: export SCAN_LOG = $(G125_DIR)/scan_shift.log
g125-scripts: export NETLIST_REVISION = 2
g125-scripts: export CLOCK_GATE_MODES = $(G125_MODES)
g125-scripts: export CLOCK_GATE_SDC = $(G125_SDC)
g125-scripts: export POWER_SDC = $(G125_SDC)/func.sdc
g125-scripts: export NETLIST_TB_DIR = $(G125_NETLIST_TB)
g125-scripts: export BIST_BUFFER1_MACRO = 9
g125-scripts: g125-netlist-tb
	scripts/run_checks.sh $(G125_SCRIPTS)

.PHONY: g125-scripts

# The derivative's formal proofs of the mutants that no bench catches, on the
# grade's copy of the RTL, in folders of their own
G125_FORMAL := $(G125_DIR)/tests/formal

g125-mutant-proofs: g125-src
	@rm -rf $(G125_FORMAL) && mkdir -p $(G125_FORMAL)
	@cp tests/formal/* $(G125_FORMAL)/
	@patch -s -p3 -d $(G125_FORMAL) < $(G8_FORMAL_PATCH)
	@bash $(G125_FORMAL)/prove.sh $(G125_OWN)/formal && echo "g125-mutant-proofs PASS" || \
	  { echo "g125-mutant-proofs FAIL"; exit 1; }

.PHONY: g125-mutant-proofs

# scan_en from its pad in the grade's scan_enable mode, on the grade's
# sign-off parasitics, at each corner
g125-scan-enable-tree:
	@mkdir -p $(G125_OWN)/scan_enable
	@for corner in $(SCAN_ENABLE_CORNERS); do \
	  log=$(G125_OWN)/scan_enable/$$corner.log; \
	  FLOW_SETTINGS=shingle8_125/settings.tcl CORNER=$$corner SIGNOFF_DIR=$(G125_SIGNOFF) \
	    SCAN_ENABLE_SDC=$(G125_SDC)/scan_enable.sdc \
	    $(OPENROAD) -no_splash -exit scripts/scan_enable_tree.tcl > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -q "worst hold slack" $$log; then \
	    tail -n 5 $$log; echo "g125-scan-enable-tree FAIL: $$corner did not finish"; exit 1; fi; \
	  grep -E "^scan_en tree|^  worst" $$log; \
	done; \
	echo "g125-scan-enable-tree REPORT: figures above"

# Floorplan and scan plan of the layout as placed, against the derivative's
# figures; the grade's placement is release 2.0's. The spare flops that the
# spare stage adds after placement carry no scan, so the plan reads the
# placed layout.
g125-check-plan:
	$(G8_PLAN) $(MAKE) --no-print-directory check_plan CHECK_DEF=$(G8_PNR)/7_detail_place.def

.PHONY: g125-scan-enable-tree g125-check-plan

# The group table on written cases: a negative slack and a log cut short must
# each fail it
GROUP_CASE := tests/cases/group_slack

group-slack-case:
	@out=$$(python3 scripts/group_slack_table.py --set case $(GROUP_CASE) --modes func --corners slow_1p08V_125C); \
	status=$$?; echo "$$out" | tail -n 1 | sed 's/^/  negative slack: /'; \
	[ $$status -ne 0 ] && echo "$$out" | grep -q "FAIL: case: core_clk setup -0.125" || \
	  { echo "group-slack-case FAIL: a negative slack passes"; exit 1; }
	@out=$$(python3 scripts/group_slack_table.py --set case $(GROUP_CASE) --modes func --corners typ_1p20V_25C); \
	status=$$?; echo "$$out" | tail -n 1 | sed 's/^/  log cut short: /'; \
	[ $$status -ne 0 ] && echo "$$out" | grep -q "has no DONE line" || \
	  { echo "group-slack-case FAIL: a log without its DONE line is read"; exit 1; }
	@echo "group-slack-case PASS: both cases fail the table"

.PHONY: group-slack-case

# Release 2.1 as rebuilt here against its digests, which are release 2.0's
RELEASE21_DIGESTS := eco/release-2.1.sha256

release21-rebuilt:
	$(call release_rebuilt,$(RELEASE21_DIGESTS),2.1)

.PHONY: release21-rebuilt

# Checks of every landing: the speed grade's RTL and bench groups on its
# copy, and its constraints in every mode and corner on the derivative's
# globally placed layout, which the derivative's checks build
g125-function: g125-src
	signoff run signoff/shingle8_125.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/g125-function

g125-early-placed:
	@test -f $(G8_PNR)/6_global_place.def || { echo "g125-early-placed FAIL: no placed layout $(G8_PNR)/6_global_place.def"; exit 1; }
	signoff run signoff/shingle8_125.toml -j $(SIGNOFF_CORES) --early $(G8_PNR)/6_global_place.def --out $(CI_DIR)/g125-early

.PHONY: g125-function g125-early-placed

# Every clock group and port group on the grade's own sign-off run, in every
# mode and corner
g125-groups:
	@$(MAKE) --no-print-directory group-slack GROUP_SIGNOFF=$(G125_SIGNOFF) GROUP_SDC=$(G125_SDC) \
	  GROUP_DIR=$(G125_DIR)/groups/signoff GROUP_LABEL="2.1 sign-off run"

.PHONY: g125-groups

# Chip-select race on release 2.0's final layout under the grade's
# functional constraints
g125-cs-race:
	@$(MAKE) --no-print-directory cs-race CS_RACE_DB=$(G8_PNR)/final.odb CS_RACE_SETTINGS=shingle8_125/settings.tcl \
	  CS_RACE_SDC=$(G125_SDC)/func.sdc CS_RACE_DIR=$(G125_OWN)/cs_race

.PHONY: g125-cs-race

# The port faults' tests on the grade's copy at its own clocks. The grade's
# bench already has twelve runs, so its sign-off takes this one as an extra
# bench for coverage and mutants only, and this run checks its verdict.
G125_PORT_FAULTS := $(G125_DIR)/port_faults

g125-port-faults: g125-src
	@mkdir -p $(G125_PORT_FAULTS)
	@python3 -c 'import json; d = json.load(open("$(G125_DESIGN)")); b = d["bench"]["files"]; print("\n".join(b[:1] + d["files"] + b[1:]))' \
	  > $(G125_PORT_FAULTS)/bench.f
	@$(MAKE) --no-print-directory listed-bench BENCH_LIST=$(G125_PORT_FAULTS)/bench.f BENCH_TOP=shingle_tb \
	  BENCH_PLUSARGS="+test=port_faults +period_ns=8.0" > $(G125_PORT_FAULTS)/run.log 2>&1; \
	grep "^NOTE\|^ERROR" $(G125_PORT_FAULTS)/run.log | head -n 8; \
	[ "$$(grep '^BENCH ' $(G125_PORT_FAULTS)/run.log | tail -n 1)" = "BENCH PASS" ] && echo "g125-port-faults PASS" || \
	  { echo "g125-port-faults FAIL: see $(G125_PORT_FAULTS)/run.log"; exit 1; }

.PHONY: g125-port-faults

# Release 2.7, the grade on release 2.6's layout, against its digests.
# Release 2.4's digests hold at commit 20ab6c9.
RELEASE27_DIGESTS := eco/release-2.7.sha256

release27-rebuilt:
	$(call release_rebuilt,$(RELEASE27_DIGESTS),2.7)

.PHONY: release27-rebuilt
