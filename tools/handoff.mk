# Hand-off views of the routed chip (laypnr), one session a corner

HANDOFF_DIR     ?= build/handoff
HANDOFF_DEF     ?= build/pnr/final.def
HANDOFF_SDC     ?= constraints/func.sdc
HANDOFF_GDS     ?= $(GDS_FILE)
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES   ?= func shift capture bist

# The folder of the modes' SDC files, and files that they source
HANDOFF_SDC_DIR    ?= constraints
HANDOFF_SDC_INPUTS ?=

# A clock forwarded to an output, as its name, its source port and the
# division from it, for example 'out_clk clk 2'. Empty leaves the Liberty
# view as the model writer gives it.
HANDOFF_FORWARDED_CLOCK ?=

HANDOFF_ENV = NUM_CORES=$(PNR_THREADS) HANDOFF_DIR=$(HANDOFF_DIR) DEF_FILE=$(HANDOFF_DEF)
HANDOFF_FORWARDED_ENV = $(if $(HANDOFF_FORWARDED_CLOCK), FORWARDED_CLOCK="$(HANDOFF_FORWARDED_CLOCK)")

# Liberty and SPEF of one corner, from the routed stages' parasitics of that
# corner. With several corners in one session the fast model takes the slow
# clock-to-output, so each corner runs alone.
$(HANDOFF_DIR)/shingle.%.lib $(HANDOFF_DIR)/shingle.%.spef: \
    $(HANDOFF_DEF) $(basename $(HANDOFF_DEF)).%.spef $(HANDOFF_SDC) $(HANDOFF_SDC_INPUTS) flow/handoff_corner.tcl flow/settings.tcl $(FLOW_SETTINGS) \
    $(if $(HANDOFF_FORWARDED_CLOCK),flow/handoff_forwarded_clock.tcl scripts/liberty_forwarded_clock.py)
	@mkdir -p $(HANDOFF_DIR)
	$(HANDOFF_ENV) CORNER=$* SDC_FILE=$(HANDOFF_SDC) SPEF_BASE=$(basename $(HANDOFF_DEF))$(HANDOFF_FORWARDED_ENV) \
	  /usr/bin/time -f "handoff $* %e s" -o $(HANDOFF_DIR)/$*.time \
	  $(PNR) -exit flow/handoff_corner.tcl > $(HANDOFF_DIR)/$*.log 2>&1 || \
	  { tail -20 $(HANDOFF_DIR)/$*.log; exit 1; }
	$(if $(HANDOFF_FORWARDED_CLOCK),$(HANDOFF_PYTHON) scripts/liberty_forwarded_clock.py \
	  --model $(HANDOFF_DIR)/$*.model.lib --clock-model $(HANDOFF_DIR)/$*.forwarded.lib \
	  --figures $(HANDOFF_DIR)/$*.forwarded.tsv --out $(HANDOFF_DIR)/shingle.$*.lib)
	@cat $(HANDOFF_DIR)/$*.time

$(HANDOFF_DIR)/shingle.lef $(HANDOFF_DIR)/shingle.v &: \
    $(HANDOFF_DEF) flow/handoff_views.tcl flow/settings.tcl $(FLOW_SETTINGS)
	@mkdir -p $(HANDOFF_DIR)
	$(HANDOFF_ENV) /usr/bin/time -f "handoff views %e s" -o $(HANDOFF_DIR)/views.time \
	  $(PNR) -exit flow/handoff_views.tcl > $(HANDOFF_DIR)/views.log 2>&1 || \
	  { tail -20 $(HANDOFF_DIR)/views.log; exit 1; }
	@cat $(HANDOFF_DIR)/views.time

$(HANDOFF_DIR)/%.sdc: $(HANDOFF_DEF) $(HANDOFF_SDC_DIR)/%.sdc $(HANDOFF_SDC_INPUTS) flow/handoff_sdc.tcl flow/settings.tcl \
    $(FLOW_SETTINGS)
	@mkdir -p $(HANDOFF_DIR)
	$(HANDOFF_ENV) SDC_FILE=$(HANDOFF_SDC_DIR)/$*.sdc \
	  $(PNR) -exit flow/handoff_sdc.tcl > $(HANDOFF_DIR)/$*.sdc.log 2>&1 || \
	  { tail -20 $(HANDOFF_DIR)/$*.sdc.log; exit 1; }

$(HANDOFF_DIR)/shingle.gds: $(HANDOFF_GDS)
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

handoff: $(HANDOFF_DIR)/shingle.gds $(HANDOFF_DIR)/shingle.lef $(HANDOFF_DIR)/shingle.v \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/shingle.$(corner).lib $(HANDOFF_DIR)/shingle.$(corner).spef) \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(mode).sdc)
	ls -l $^

.PHONY: handoff
