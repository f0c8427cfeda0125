# The project's own sign-off checks, beside those of the sign-off command.
# Each prints one PASS or FAIL line with its figure and fails when it cannot run.

OWN_CHECKS_DIR ?= build/own

# The routed layout once it exists; power falls back to the placed one
LAYOUT_DEF ?= build/pnr/final.def
POWER_DEF ?= $(firstword $(wildcard $(LAYOUT_DEF)) build/pnr/7_detail_place.def)
POWER_SPEF ?= $(wildcard $(basename $(POWER_DEF)).spef)
POWER_SDC ?= constraints/func.sdc

SIGNOFF_SCRIPTS += bist-netlist reset-x power-idle gate-share spare-distance fill-coverage clock-gates mutant-proofs

# All of them, each to its log, with a summary
signoff-scripts:
	scripts/run_checks.sh $(SIGNOFF_SCRIPTS)

# Standard-cell power between pixels against full load, from the activity of
# the layout's own netlist. The layout is an input here, never a target, so
# that a check does not start the flow.
POWER_NETLIST := $(OWN_CHECKS_DIR)/power/layout.v

power-idle:
	@test -f "$(POWER_DEF)" || { echo "power-idle FAIL: no layout $(POWER_DEF)"; exit 1; }
	@mkdir -p $(OWN_CHECKS_DIR)/power
	@echo "power-idle on $(POWER_DEF)$(if $(POWER_SPEF), with $(POWER_SPEF), with placement parasitics)"
	@if [ ! $(POWER_NETLIST) -nt $(POWER_DEF) ] || [ ! $(POWER_NETLIST) -nt scripts/layout_netlist.tcl ] || \
	    [ "$$(cat $(POWER_NETLIST).source 2>/dev/null)" != "$(POWER_DEF)" ]; then \
	  DEF_FILE=$(POWER_DEF) NETLIST_FILE=$(POWER_NETLIST) $(OPENROAD) -no_splash -exit scripts/layout_netlist.tcl \
	    > $(OWN_CHECKS_DIR)/power/layout.log 2>&1 || \
	    { tail -n 20 $(OWN_CHECKS_DIR)/power/layout.log; echo "power-idle FAIL: no netlist from $(POWER_DEF)"; exit 1; }; \
	  echo "$(POWER_DEF)" > $(POWER_NETLIST).source; \
	fi
	@$(MAKE) --no-print-directory $(OWN_CHECKS_DIR)/power/idle.vcd $(OWN_CHECKS_DIR)/power/full.vcd || \
	  { echo "power-idle FAIL: the activity simulations did not finish"; exit 1; }
	@DEF_FILE=$(POWER_DEF) SPEF_FILE=$(POWER_SPEF) SDC_FILE=$(POWER_SDC) VCD_SCOPE=power_tb/dut \
	  IDLE_VCD=$(OWN_CHECKS_DIR)/power/idle.vcd FULL_VCD=$(OWN_CHECKS_DIR)/power/full.vcd \
	  $(OPENROAD) -no_splash -exit scripts/idle_power.tcl > $(OWN_CHECKS_DIR)/power/report.log 2>&1; \
	status=$$?; \
	grep -E "^(standard cells|power-idle)" $(OWN_CHECKS_DIR)/power/report.log; \
	grep -q "^power-idle PASS" $(OWN_CHECKS_DIR)/power/report.log && [ $$status -eq 0 ] || \
	  { grep -q "^power-idle FAIL" $(OWN_CHECKS_DIR)/power/report.log || \
	    { tail -n 20 $(OWN_CHECKS_DIR)/power/report.log; echo "power-idle FAIL: the power analysis did not finish"; }; exit 1; }

# Idle power of the clock network by part, from power-idle's idle activity
clock-tree-power:
	@test -f $(OWN_CHECKS_DIR)/power/idle.vcd || { echo "clock-tree-power FAIL: no idle activity, power-idle makes it"; exit 1; }
	@DEF_FILE=$(POWER_DEF) SPEF_FILE=$(POWER_SPEF) SDC_FILE=$(POWER_SDC) VCD_SCOPE=power_tb/dut \
	  IDLE_VCD=$(OWN_CHECKS_DIR)/power/idle.vcd $(OPENROAD) -no_splash -exit scripts/clock_tree_power.tcl \
	  > $(OWN_CHECKS_DIR)/power/clock_tree.log 2>&1; \
	status=$$?; \
	grep -q "^idle standard-cell power" $(OWN_CHECKS_DIR)/power/clock_tree.log && [ $$status -eq 0 ] || \
	  { tail -n 20 $(OWN_CHECKS_DIR)/power/clock_tree.log; echo "clock-tree-power FAIL: the report did not finish"; exit 1; }
	@sed -n '/^idle standard-cell power/,$$p' $(OWN_CHECKS_DIR)/power/clock_tree.log
	@echo "clock-tree-power REPORT: figures above"

# Idle power of every clock gate and register that hangs off a trunk, by
# unit, with its share of the trunk, from power-idle's idle activity
idle-by-unit:
	@test -f $(OWN_CHECKS_DIR)/power/idle.vcd || { echo "idle-by-unit FAIL: no idle activity, power-idle makes it"; exit 1; }
	@DEF_FILE=$(POWER_DEF) SPEF_FILE=$(POWER_SPEF) SDC_FILE=$(POWER_SDC) VCD_SCOPE=power_tb/dut \
	  IDLE_VCD=$(OWN_CHECKS_DIR)/power/idle.vcd $(OPENROAD) -no_splash -exit scripts/idle_by_unit.tcl \
	  > $(OWN_CHECKS_DIR)/power/idle_by_unit.log 2>&1; \
	status=$$?; \
	grep -q "^idle-by-unit REPORT" $(OWN_CHECKS_DIR)/power/idle_by_unit.log && [ $$status -eq 0 ] || \
	  { tail -n 20 $(OWN_CHECKS_DIR)/power/idle_by_unit.log; echo "idle-by-unit FAIL: the report did not finish"; exit 1; }
	@sed -n '/^trunk tree cells/,$$p' $(OWN_CHECKS_DIR)/power/idle_by_unit.log

# Flops behind clock gates in the latest netlist
gate-share:
	@test -f "$(GATE_NETLIST)" || { echo "gate-share FAIL: no netlist $(GATE_NETLIST)"; exit 1; }
	@mkdir -p $(OWN_CHECKS_DIR)
	@python3 scripts/clock_gate_share.py $(GATE_NETLIST) > $(OWN_CHECKS_DIR)/gate_share.log 2>&1; \
	status=$$?; \
	sed -n '1,3p' $(OWN_CHECKS_DIR)/gate_share.log; \
	verdict=$$(sed -n 's/^\(PASS\|FAIL\): /gate-share \1: /p' $(OWN_CHECKS_DIR)/gate_share.log); \
	if [ $$status -eq 0 ] && [ -n "$$verdict" ]; then echo "$$verdict"; exit 0; fi; \
	echo "$${verdict:-gate-share FAIL: $$(tail -n 1 $(OWN_CHECKS_DIR)/gate_share.log)}"; exit 1

# Spare-cell groups and row fill of the routed layout. Spare cells are found
# by their instance names, whose first capture names the group.
SPARE_GROUP_PATTERN ?= ^(spare_[0-9]+_[0-9]+)_

define layout_check
@test -f "$(LAYOUT_DEF)" || { echo "$(1) FAIL: no layout $(LAYOUT_DEF)"; exit 1; }
@mkdir -p $(OWN_CHECKS_DIR)
@DEF_FILE=$(LAYOUT_DEF) $(3) $(OPENROAD) -no_splash -exit scripts/$(2).tcl > $(OWN_CHECKS_DIR)/$(2).log 2>&1; \
status=$$?; \
grep -v "^\[INFO" $(OWN_CHECKS_DIR)/$(2).log; \
grep -q "^$(1) PASS" $(OWN_CHECKS_DIR)/$(2).log && [ $$status -eq 0 ] || \
  { grep -q "^$(1) FAIL" $(OWN_CHECKS_DIR)/$(2).log || echo "$(1) FAIL: the check did not finish"; exit 1; }
endef

spare-distance:
	$(call layout_check,spare-distance,spare_distance,SPARE_GROUP_PATTERN='$(SPARE_GROUP_PATTERN)')

fill-coverage:
	$(call layout_check,fill-coverage,fill_coverage)

# Clock gates of the final layout: registers behind each, and the enable
# slack in every mode at the slow corner on the sign-off command's parasitics
CLOCK_GATE_DIR   := $(OWN_CHECKS_DIR)/clock_gates
CLOCK_GATE_SPEF  ?= $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef
CLOCK_GATE_MODES ?= func shift capture bist
CLOCK_GATE_SDC   ?= constraints
CLOCK_GATE_LIBS  := \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib

clock-gates:
	@test -f "$(LAYOUT_DEF)" || { echo "clock-gates FAIL: no layout $(LAYOUT_DEF)"; exit 1; }
	@test -f "$(CLOCK_GATE_SPEF)" || { echo "clock-gates FAIL: no sign-off parasitics $(CLOCK_GATE_SPEF)"; exit 1; }
	@rm -rf $(CLOCK_GATE_DIR) && mkdir -p $(CLOCK_GATE_DIR)
	@for mode in $(CLOCK_GATE_MODES); do \
	  DEF_FILE=$(LAYOUT_DEF) SPEF_FILE=$(CLOCK_GATE_SPEF) SDC_FILE=$(CLOCK_GATE_SDC)/$$mode.sdc \
	  CORNER_LIBS="$(CLOCK_GATE_LIBS)" TSV_FILE=$(CLOCK_GATE_DIR)/$$mode.tsv \
	  $(OPENROAD) -no_splash -exit scripts/clock_gates.tcl > $(CLOCK_GATE_DIR)/$$mode.log 2>&1 & \
	done; wait
	@tclsh scripts/clock_gate_report.tcl $(CLOCK_GATE_DIR)/report.txt \
	  $(foreach mode,$(CLOCK_GATE_MODES),$(mode) $(CLOCK_GATE_DIR)/$(mode).tsv)

# Formal proofs that the mutants which no bench can catch change no output;
# each proof has an unguarded twin that must fail
mutant-proofs:
	@bash tests/formal/prove.sh $(OWN_CHECKS_DIR)/formal && echo "mutant-proofs PASS" || \
	  { echo "mutant-proofs FAIL"; exit 1; }

.PHONY: signoff-scripts power-idle clock-tree-power idle-by-unit gate-share spare-distance fill-coverage clock-gates mutant-proofs

# Hold of the held SPI words and of the request gates' enables against the
# rise of spi_cs_n, through the clears of the frame registers, in functional
# mode at three corners on the flow's parasitics of a final layout
CS_RACE_DB       ?= $(PNR_DIR)/final.odb
CS_RACE_SETTINGS ?= $(FLOW_SETTINGS)
CS_RACE_SDC      ?= $(FUNC_SDC)
CS_RACE_DIR      ?= $(OWN_CHECKS_DIR)/cs_race

cs-race:
	@test -f "$(CS_RACE_DB)" || { echo "cs-race FAIL: no layout $(CS_RACE_DB)"; exit 1; }
	@rm -rf $(CS_RACE_DIR) && mkdir -p $(CS_RACE_DIR)
	@NUM_CORES=$(PNR_THREADS) RESULTS_DIR=$(CS_RACE_DIR) INPUT_DB=$(CS_RACE_DB) SDC_FILE=$(CS_RACE_SDC) \
	  FLOW_SETTINGS=$(CS_RACE_SETTINGS) REPORT_FILE=$(CS_RACE_DIR)/report.txt \
	  $(PNR) -exit scripts/cs_race.tcl > $(CS_RACE_DIR)/cs_race.log 2>&1; \
	status=$$?; \
	if [ -f $(CS_RACE_DIR)/report.txt ]; then cat $(CS_RACE_DIR)/report.txt; else grep "^cs-race FAIL" $(CS_RACE_DIR)/cs_race.log; fi; \
	grep -q "^cs-race PASS" $(CS_RACE_DIR)/cs_race.log && [ $$status -eq 0 ] || \
	  { grep -q "^cs-race FAIL" $(CS_RACE_DIR)/cs_race.log || \
	    { tail -n 20 $(CS_RACE_DIR)/cs_race.log; echo "cs-race FAIL: the check did not finish"; }; exit 1; }

# The check on a written case, the ten-group layout with spi_cs_n rising
# 5 ns ahead of the SPI clock edge, which must fail it with negative slack
CS_RACE_CASE := tests/cases/cs_race

cs-race-case:
	@out=$$($(MAKE) --no-print-directory cs-race CS_RACE_SDC=$(CS_RACE_CASE)/func_cs_early.sdc \
	  CS_RACE_DB=$(G10_PNR)/final.odb CS_RACE_SETTINGS=shingle10/settings.tcl CS_RACE_DIR=$(G10_OWN)/cs_race_case 2>&1); \
	status=$$?; echo "$$out" | grep -v "^make" | sed 's/^/  /'; \
	[ $$status -ne 0 ] && echo "$$out" | grep -q "^cs-race FAIL: negative hold slack" || \
	  { echo "cs-race-case FAIL: spi_cs_n rising ahead of the edge passes the check"; exit 1; }
	@echo "cs-race-case PASS: the early chip select fails the check"

.PHONY: cs-race cs-race-case
