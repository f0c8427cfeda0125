# Hand-off checks: IR maps, read-back of the views and output pad drive

# Their inputs are never targets here, so that a check does not start the flow

HANDOFF_CHECKS_DIR ?= build/handoff_checks
HANDOFF_PYTHON     ?= $(or $(PYTHON_EXE),python3)
OPENROAD           ?= openroad
STA                ?= sta

KIT_LIB_DIR     := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
KIT_SRAM_LIB    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
KIT_IO_LIB      := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib

# IR maps of both rails. IR_RUN names the run in each map, for example
# IR_RUN='run 05', and is required because the maps go into doc/.
IR_DIR ?= $(SIGNOFF_OUT)/ir
IR_DEF ?= build/pnr/final.def
IR_RUN ?=
IR_PNG ?= doc/ir

ir-maps:
	@test -n "$(IR_RUN)" || { echo "ir-maps FAIL: name the run, for example IR_RUN='run 05'"; exit 1; }
	$(HANDOFF_PYTHON) scripts/ir_map.py $(IR_DIR)/VDD.voltage.csv --def $(IR_DEF) --supply 1.2 \
	  --label "$(IR_RUN)" --png $(IR_PNG)_vdd.png
	$(HANDOFF_PYTHON) scripts/ir_map.py $(IR_DIR)/VSS.voltage.csv --def $(IR_DEF) --supply 1.2 --ground \
	  --label "$(IR_RUN)" --png $(IR_PNG)_vss.png

# Read-back of the hand-off views: the abstract in every mode and corner,
# and the flat netlist in func mode, and in scan_enable mode where the views
# carry it, at every corner
READBACK_VIEWS      ?= $(or $(HANDOFF_DIR),build/handoff)
READBACK_DIR        := $(HANDOFF_CHECKS_DIR)/readback
READBACK_CORNERS    := slow typ fast
READBACK_MODES      ?= $(HANDOFF_MODES)
READBACK_FLAT_MODES ?= func $(filter scan_enable,$(READBACK_MODES))
READBACK_TECH       := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

# A forwarded clock in the Liberty view is compared with the flat timing.
# The layout tool, which wrote the view's figures, and the open timer of the
# flat read differ by up to 17 ps on these paths (out_data[0] at the slow
# corner), and run 10 found the model writer's own arcs within 16 ps of the
# flat timing, so 20 ps holds the new arcs to the same standard.
READBACK_FORWARDED_CLOCK     ?= $(HANDOFF_FORWARDED_CLOCK)
READBACK_FORWARDED_TOLERANCE ?= 0.020
READBACK_FORWARDED_ENV = $(if $(READBACK_FORWARDED_CLOCK),FORWARDED_CLOCK="$(READBACK_FORWARDED_CLOCK)")

# With the layout flow's last log named, the flat read's worst slack in each
# flat mode and corner is held to the flow's, on the same parasitics
READBACK_FLOW_LOG       ?=
READBACK_FLAT_TOLERANCE ?= 0.020

# The SRAM's fast view exists only at -55 C
READBACK_LIBS_slow := $(KIT_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT_LIB_DIR)/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(KIT_SRAM_LIB)/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(KIT_SRAM_LIB)/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
READBACK_LIBS_typ := $(KIT_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(KIT_LIB_DIR)/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(KIT_SRAM_LIB)/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib \
  $(KIT_SRAM_LIB)/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib
READBACK_LIBS_fast := $(KIT_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(KIT_LIB_DIR)/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $(KIT_SRAM_LIB)/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib \
  $(KIT_SRAM_LIB)/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib

READBACK_RESULTS := \
  $(foreach corner,$(READBACK_CORNERS),$(foreach mode,$(READBACK_MODES),$(READBACK_DIR)/abstract.$(corner).$(mode).tsv)) \
  $(foreach corner,$(READBACK_CORNERS),$(READBACK_DIR)/flat.$(corner).tsv) \
  $(foreach corner,$(READBACK_CORNERS),$(foreach mode,$(filter-out func,$(READBACK_FLAT_MODES)),$(READBACK_DIR)/flat.$(corner).$(mode).tsv))

# A failed read leaves its reason in the result file, and the table judges
# every result, so these recipes do not stop make
$(READBACK_DIR)/abstract.%.tsv:
	@mkdir -p $(READBACK_DIR)/$*
	@READBACK_STEP=abstract VIEWS_DIR=$(READBACK_VIEWS) CORNER=$(word 1,$(subst ., ,$*)) \
	  MODE=$(word 2,$(subst ., ,$*)) TECH_LEF=$(READBACK_TECH) $(READBACK_FORWARDED_ENV) \
	  BOARD_LIB=$(firstword $(READBACK_LIBS_$(word 1,$(subst ., ,$*)))) WORK_DIR=$(READBACK_DIR)/$* \
	  RESULT_FILE=$@ $(OPENROAD) -no_splash -exit scripts/handoff_readback.tcl \
	  > $(READBACK_DIR)/abstract.$*.log 2>&1 || tail -n 3 $(READBACK_DIR)/abstract.$*.log

$(READBACK_DIR)/flat.%.tsv:
	@mkdir -p $(READBACK_DIR)
	@READBACK_STEP=flat VIEWS_DIR=$(READBACK_VIEWS) CORNER=$(word 1,$(subst ., ,$*)) \
	  MODE=$(or $(word 2,$(subst ., ,$*)),func) CORNER_LIBS="$(READBACK_LIBS_$(word 1,$(subst ., ,$*)))" \
	  $(READBACK_FORWARDED_ENV) RESULT_FILE=$@ $(STA) -no_splash -exit scripts/handoff_readback.tcl \
	  > $(READBACK_DIR)/flat.$*.log 2>&1 || tail -n 3 $(READBACK_DIR)/flat.$*.log

handoff-readback:
	@rm -rf $(READBACK_DIR) && mkdir -p $(READBACK_DIR)
	@$(MAKE) --no-print-directory -j 3 -f flow/handoff_checks.mk READBACK_VIEWS=$(READBACK_VIEWS) \
	  READBACK_MODES="$(READBACK_MODES)" READBACK_FLAT_MODES="$(READBACK_FLAT_MODES)" \
	  READBACK_FORWARDED_CLOCK="$(READBACK_FORWARDED_CLOCK)" \
	  HANDOFF_CHECKS_DIR=$(HANDOFF_CHECKS_DIR) OPENROAD=$(OPENROAD) STA=$(STA) $(READBACK_RESULTS)
	@READBACK_STEP=table VIEWS_DIR=$(READBACK_VIEWS) RESULT_DIR=$(READBACK_DIR) \
	  CORNERS="$(READBACK_CORNERS)" MODES="$(READBACK_MODES)" FLAT_MODES="$(READBACK_FLAT_MODES)" \
	  $(READBACK_FORWARDED_ENV) FORWARDED_TOLERANCE=$(READBACK_FORWARDED_TOLERANCE) \
	  FLOW_TIMING_LOG=$(READBACK_FLOW_LOG) FLAT_TOLERANCE=$(READBACK_FLAT_TOLERANCE) \
	  REPORT_FILE=$(READBACK_DIR)/report.txt tclsh scripts/handoff_readback.tcl

# The hand-off LEF against the GDS: outline and pin labels. A copy of the
# LEF with one pin moved off its label and the outline 1 um wider must fail.
LEF_GDS_VIEWS := $(READBACK_VIEWS)
LEF_GDS_CASE  := $(HANDOFF_CHECKS_DIR)/lef_gds_case.lef

lef-gds:
	@mkdir -p $(HANDOFF_CHECKS_DIR)
	@$(HANDOFF_PYTHON) scripts/lef_gds_check.py --lef $(LEF_GDS_VIEWS)/shingle.lef --gds $(LEF_GDS_VIEWS)/shingle.gds
	@$(HANDOFF_PYTHON) scripts/lef_case.py --lef $(LEF_GDS_VIEWS)/shingle.lef --out $(LEF_GDS_CASE) --pin out_clk --widen 1
	@if $(HANDOFF_PYTHON) scripts/lef_gds_check.py --lef $(LEF_GDS_CASE) --gds $(LEF_GDS_VIEWS)/shingle.gds \
	    > $(LEF_GDS_CASE).log 2>&1; then \
	  echo "lef-gds FAIL: the changed LEF passes"; exit 1; fi
	@grep -q "FAIL: pin out_clk" $(LEF_GDS_CASE).log && grep -q "FAIL: GDS outline" $(LEF_GDS_CASE).log || \
	  { cat $(LEF_GDS_CASE).log; echo "lef-gds FAIL: the changed LEF fails for another reason"; exit 1; }
	@sed 's/^/  changed LEF: /' $(LEF_GDS_CASE).log

# Output pads at the board load, in the three corners of the design
PAD_LOAD_PF ?= 10
PAD_SLEW_NS ?= 0.35
PAD_CELLS   := sg13g2_IOPadOut4mA sg13g2_IOPadOut16mA sg13g2_IOPadOut30mA
PAD_LIBS    := slow=$(KIT_IO_LIB)/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  typ=$(KIT_IO_LIB)/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  fast=$(KIT_IO_LIB)/sg13g2_io_fast_1p32V_3p6V_m40C.lib

pad-drive:
	@mkdir -p $(HANDOFF_CHECKS_DIR)
	@$(HANDOFF_PYTHON) scripts/pad_drive.py $(addprefix --lib ,$(PAD_LIBS)) $(addprefix --cell ,$(PAD_CELLS)) \
	  --load-pf $(PAD_LOAD_PF) --input-slew-ns $(PAD_SLEW_NS) --rst > $(HANDOFF_CHECKS_DIR)/pad_drive.rst
	@cat $(HANDOFF_CHECKS_DIR)/pad_drive.rst

.PHONY: ir-maps handoff-readback lef-gds pad-drive

# Excerpts of a sign-off run for its run record. EXCERPT_LABEL names the
# run and its commit, and EXCERPT_FILE is the file under runs/signoff/.
EXCERPT_LABEL ?=
EXCERPT_FILE  ?=
EXCERPT_MODES ?= func shift capture bist

signoff-excerpts:
	@test -n "$(EXCERPT_LABEL)" -a -n "$(EXCERPT_FILE)" || \
	  { echo "signoff-excerpts FAIL: set EXCERPT_LABEL and EXCERPT_FILE"; exit 1; }
	python3 scripts/signoff_excerpts.py $(SIGNOFF_OUT)/report.json --label "$(EXCERPT_LABEL)" \
	  --out runs/signoff/$(EXCERPT_FILE) --modes $(EXCERPT_MODES)

.PHONY: signoff-excerpts
