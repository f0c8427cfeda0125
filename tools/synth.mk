# Synthesis (gatesyn) and equivalence (eqcheck) commands, included by the Makefile

KIT_REF       ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
SYNTH_DIR     ?= build/synth
SYNTH_THREADS ?= 8
DESIGN_JSON   ?= design.json
SYNTH_RTL     := $(shell python3 -c 'import json; print(*json.load(open("$(DESIGN_JSON)"))["files"])')
SYNTH_SDC     := constraints/func.sdc

SYNTH_LIBS := \
  $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT_REF)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib

# Synthesis reruns when the hash of its inputs changes, not their dates
SYNTH_INPUTS := tools/synth.tcl $(DESIGN_JSON) $(SYNTH_RTL) $(SYNTH_SDC)

$(SYNTH_DIR)/synth.hash: $(SYNTH_INPUTS) FORCE
	@mkdir -p $(@D)
	@md5sum $(SYNTH_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Netlist, stages and hints for the equivalence check, timing reports
$(SYNTH_DIR)/shingle.v: $(SYNTH_DIR)/synth.hash
	mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/hints
	gatesyn tools/synth.tcl $(SYNTH_DIR) $(SYNTH_THREADS) $(SYNTH_RTL) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { grep -v '^Warning: \[SV-265\]' $(SYNTH_DIR)/synth.log | tail -n 30; exit 1; }
	sed -n '/FLOW-040\|SEQ-011/p' $(SYNTH_DIR)/synth.log

# Cells by unit
$(SYNTH_DIR)/units.rpt: tools/unit_cells.tcl $(SYNTH_DIR)/shingle.v
	gatesyn tools/unit_cells.tcl $(SYNTH_DIR)/shingle.v $@ > $(SYNTH_DIR)/units.log 2>&1 \
	  || { tail -n 30 $(SYNTH_DIR)/units.log; exit 1; }
	cat $@

synth: $(SYNTH_DIR)/shingle.v $(SYNTH_DIR)/units.rpt

# The synthesized netlist against the RTL. eqcheck refuses paths through links
# and inputs in its working folder, so it runs in the real folder with the
# inputs one level below. Only exit 0 is a pass.
EQCHECK_DIR     = $(shell readlink -f $(SYNTH_DIR))/eqcheck
EQCHECK_THREADS ?= 4
EQCHECK_BUDGET  ?= 1200

equiv-synth: $(SYNTH_DIR)/shingle.v
	rm -rf $(EQCHECK_DIR)
	mkdir -p $(EQCHECK_DIR)/in
	gatesyn ref --top shingle $(addprefix --lib ,$(SYNTH_LIBS)) -o $(EQCHECK_DIR)/in/ref.v \
	  --findings $(EQCHECK_DIR)/in/ref.findings $(SYNTH_RTL) > $(EQCHECK_DIR)/ref.log 2>&1 \
	  || { tail -n 30 $(EQCHECK_DIR)/ref.log; exit 1; }
	cp $(SYNTH_DIR)/shingle.v $(EQCHECK_DIR)/in/
	cp -r $(SYNTH_DIR)/hints $(EQCHECK_DIR)/in/
	sed -e 's|@KIT@|$(KIT_REF)|g' -e 's|@THREADS@|$(EQCHECK_THREADS)|' -e 's|@BUDGET@|$(EQCHECK_BUDGET)|' \
	  tools/eqcheck/shingle.job > $(EQCHECK_DIR)/shingle.job
	start=$$(date +%s); cd $(EQCHECK_DIR) && eqcheck --config shingle.job > run.log 2>&1; status=$$?; \
	  sed -n 's/.*Verdict: //p' $(EQCHECK_DIR)/run.log; echo "eqcheck exit $$status after $$(( $$(date +%s) - start )) s"; exit $$status

.PHONY: synth equiv-synth
