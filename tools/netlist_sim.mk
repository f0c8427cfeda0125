# Simulator commands (Poppy) on the chip netlist: memory BIST, the control
# outputs after a reset from unknown registers, and the activity for power

OWN_CHECKS_DIR ?= build/own

# The latest netlist: routed, else placed, else synthesized
GATE_NETLIST ?= $(firstword $(wildcard build/pnr/final.v build/pnr/6_global_place.v) build/synth/shingle.v)

# Bench folder, which a derivative sets to its patched copy
NETLIST_TB_DIR ?= tests/netlist

# Four states from unknown registers, with the kit's cell models and without
# their timing
NETLIST_SIM_FLAGS = $(SIM_FLAGS) +incdir+$(NETLIST_TB_DIR) --seed $(SIM_SEED)
NETLIST_BENCH_FILES := $(NETLIST_TB_DIR)/spi_master.svh

# The kit has no model of the bond pad, which the hand-off netlist carries
NETLIST_CELL_MODELS := tests/netlist/bondpad_70x70.v

# One run: netlist, bench top, log, plusargs. The log ends with the exit status.
define netlist_sim
$(SIM) sim $(SIM_KIT_FILES) $(NETLIST_CELL_MODELS) $(1) $(NETLIST_TB_DIR)/$(2).sv $(NETLIST_SIM_FLAGS) --top $(2) $(4) > $(3) 2>&1; echo "exit status $$?" >> $(3)
endef

# A run passed when its bench said so and the simulator ended cleanly
define netlist_sim_passed
grep -q "^$(2) PASS" $(1) && grep -q "^exit status 0$$" $(1)
endef

# Memory BIST: two clean runs from all-ones and random macro contents, then
# one read data bit of a bank and of a fused buffer stuck at 0, which the fail
# map must name. Buffer 1 is the last macro, after the banks.
BIST_BUFFER1_MACRO ?= 11
BIST_RUNS := ones random bank4 buffer1
BIST_ARGS_ones := +memory_start=ones
BIST_ARGS_random := +memory_start=random +seed=3
BIST_ARGS_bank4 := +memory_start=ones +corrupt_macro=4
BIST_ARGS_buffer1 := +memory_start=random +seed=5 +corrupt_macro=$(BIST_BUFFER1_MACRO)

# INFO's revision field of the netlist under test
NETLIST_REVISION ?= 1

bist-netlist:
	@test -f "$(GATE_NETLIST)" || { echo "bist-netlist FAIL: no netlist $(GATE_NETLIST)"; exit 1; }
	@mkdir -p $(OWN_CHECKS_DIR)/bist
	@echo "bist-netlist on $(GATE_NETLIST)"
	@$(foreach run,$(BIST_RUNS),$(call netlist_sim,$(GATE_NETLIST),bist_tb,$(OWN_CHECKS_DIR)/bist/$(run).log,$(BIST_ARGS_$(run)) +revision=$(NETLIST_REVISION));)
	@failed=""; maps=""; \
	for run in $(BIST_RUNS); do \
	  log=$(OWN_CHECKS_DIR)/bist/$$run.log; \
	  map=$$(sed -n 's/^FIGURE bist_fail_map //p' $$log); \
	  cycles=$$(sed -n 's/^FIGURE bist_cycles //p' $$log); \
	  if $(call netlist_sim_passed,$$log,BIST BENCH); then verdict=pass; else verdict=FAIL; failed="$$failed $$run"; fi; \
	  echo "  $$run: $$verdict, fail map $${map:-none}, $${cycles:-no} core cycles ($$log)"; \
	  grep -E "^(ERROR|Error|error)" $$log | head -5 | sed 's/^/    /'; \
	  maps="$$maps $$run $${map:-none}"; \
	done; \
	if [ -n "$$failed" ]; then echo "bist-netlist FAIL: fail maps$$maps, runs$$failed not as expected"; exit 1; fi; \
	echo "bist-netlist PASS: fail maps$$maps, each as expected"

# Control outputs known after the pad reset
reset-x:
	@test -f "$(GATE_NETLIST)" || { echo "reset-x FAIL: no netlist $(GATE_NETLIST)"; exit 1; }
	@mkdir -p $(OWN_CHECKS_DIR)/reset_x
	@echo "reset-x on $(GATE_NETLIST)"
	@$(call netlist_sim,$(GATE_NETLIST),reset_x_tb,$(OWN_CHECKS_DIR)/reset_x/run.log,)
	@log=$(OWN_CHECKS_DIR)/reset_x/run.log; \
	grep -E "^(NOTE|ERROR|Error|error)" $$log | head -12 | sed 's/^/  /'; \
	known=$$(sed -n 's/^FIGURE reset_known_cycles //p' $$log); \
	if $(call netlist_sim_passed,$$log,RESET X BENCH); then \
	  echo "reset-x PASS: control outputs known $$known core cycles after the reset release, limit 16"; \
	else \
	  first=$$(grep -m1 "^ERROR" $$log | sed 's/^.* ns: //'); \
	  echo "reset-x FAIL: $${first:-no verdict from the simulation, see $$log}"; exit 1; \
	fi

# Activity for power, from the netlist that the layout check writes out. The
# simulator writes escaped instance names as they are in the VCD scopes, so
# their brackets are escaped again for the name lookup of the power analysis.
$(OWN_CHECKS_DIR)/power/%.vcd: $(OWN_CHECKS_DIR)/power/layout.v $(NETLIST_TB_DIR)/power_tb.sv $(NETLIST_BENCH_FILES)
	@echo "power activity $* on $<"
	@$(call netlist_sim,$<,power_tb,$(OWN_CHECKS_DIR)/power/$*.log,+mode=$* +vcd=$@.raw)
	@$(call netlist_sim_passed,$(OWN_CHECKS_DIR)/power/$*.log,POWER BENCH) || \
	  { tail -n 20 $(OWN_CHECKS_DIR)/power/$*.log; rm -f $@.raw; exit 1; }
	@sed -e '/^\$$scope module /{s/\[/\\[/g;s/\]/\\]/g}' $@.raw > $@
	@rm -f $@.raw
	@grep "^FIGURE window_ns" $(OWN_CHECKS_DIR)/power/$*.log

.PHONY: bist-netlist reset-x
