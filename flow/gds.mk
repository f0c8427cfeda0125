# Chip GDS from the routed DEF: kit cells, seal ring, pad labels and fill (KLayout)

KLAYOUT      ?= klayout
GDS_PYTHON   ?= $(or $(PYTHON_EXE),python3)
GDS_THREADS  := 4
GDS_DEF      ?= build/pnr/final.def
GDS_DIR      := build/pnr
GDS_FILE     := $(GDS_DIR)/shingle.gds

KIT_KLAYOUT  := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KIT_CELLS    := $(PDK_ROOT)/ihp-sg13g2/libs.ref
GDS_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2

GDS_LEFS := \
  $(GDS_PLATFORM)/lef/sg13g2_tech.lef \
  $(GDS_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(GDS_PLATFORM)/lef/sg13g2_io.lef \
  $(GDS_PLATFORM)/lef/bondpad_70x70.lef \
  $(KIT_CELLS)/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
  $(KIT_CELLS)/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef

# The bond pad's layout comes with the flow platform, the rest with the kit
GDS_CELLS := \
  $(KIT_CELLS)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(KIT_CELLS)/sg13g2_io/gds/sg13g2_io.gds \
  $(GDS_PLATFORM)/gds/bondpad_70x70.gds \
  $(KIT_CELLS)/sg13g2_sram/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds \
  $(KIT_CELLS)/sg13g2_sram/gds/RM_IHPSG13_1P_512x32_c2_bm_bist.gds

KIT_SCRIPT_ENV := PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT)

# Seal ring over the whole die. The kit's PCell lays its length parameter
# along x, so the script's width is the die's height.
$(GDS_DIR)/shingle_seal.gds: $(GDS_DEF)
	@mkdir -p $(@D)
	read width height < <(awk '/^UNITS DISTANCE/ {dbu = $$4} \
	  /^DIEAREA/ {print ($$7 - $$3) / dbu, ($$8 - $$4) / dbu}' $<) && \
	  $(KIT_SCRIPT_ENV) $(KLAYOUT) -n sg13g2 -zz \
	  -r $(KIT_KLAYOUT)/tech/scripts/sealring.py \
	  -rd width=$$height -rd height=$$width -rd output=$(abspath $@) \
	  > $(@D)/shingle_seal.log 2>&1 || { tail -20 $(@D)/shingle_seal.log; exit 1; }

$(GDS_DIR)/shingle_merged.gds: $(GDS_DEF) $(GDS_DIR)/shingle_seal.gds scripts/gds_merge.py
	/usr/bin/time -f "gds merge %e s" -o $(@D)/shingle_merged.time \
	  $(GDS_PYTHON) scripts/gds_merge.py \
	  --def $(GDS_DEF) \
	  --tech $(GDS_PLATFORM)/sg13g2.lyt \
	  --map $(GDS_PLATFORM)/sg13g2.map \
	  --lef $(GDS_LEFS) \
	  --gds $(GDS_CELLS) \
	  --seal $(GDS_DIR)/shingle_seal.gds \
	  --bondpad bondpad_70x70 \
	  --out $@ > $(@D)/shingle_merged.log 2>&1 || { tail -20 $(@D)/shingle_merged.log; exit 1; }
	@cat $(@D)/shingle_merged.log $(@D)/shingle_merged.time

# GDS_FILL_ARGS=--one-grid lays every pass on one grid from the die corner
GDS_FILL_ARGS ?=

$(GDS_FILE): $(GDS_DIR)/shingle_merged.gds scripts/gds_fill.py
	/usr/bin/time -f "gds fill %e s" -o $(@D)/shingle_fill.time \
	  $(GDS_PYTHON) scripts/gds_fill.py --in $< --out $@ $(GDS_FILL_ARGS) \
	  > $(@D)/shingle_fill.log 2>&1 || { tail -20 $(@D)/shingle_fill.log; exit 1; }
	@cat $(@D)/shingle_fill.log $(@D)/shingle_fill.time

gds: $(GDS_FILE)

# The kit's density rules, and its main rules without the extra ones. Each
# fails on a marker; the run folder keeps the reports. The main deck takes
# its thread count from --density_thr too, one for each of its processes.
KIT_DRC := $(GDS_PYTHON) $(KIT_KLAYOUT)/tech/drc/run_drc.py --topcell=shingle

gds-density: $(GDS_FILE)
	rm -rf $(GDS_DIR)/density
	$(KIT_DRC) --path=$(abspath $<) --density_only --density_thr=$(GDS_THREADS) \
	  --run_dir=$(abspath $(GDS_DIR)/density) > $(GDS_DIR)/density.log 2>&1 || \
	  { grep -E "Density %|Violated|Failed" $(GDS_DIR)/density.log; exit 1; }
	grep -E "Density %|Passed" $(GDS_DIR)/density.log

gds-drc: $(GDS_FILE)
	rm -rf $(GDS_DIR)/drc
	$(KIT_DRC) --path=$(abspath $<) --mp=$(GDS_THREADS) --density_thr=1 \
	  --disable_extra_rules --no_density \
	  --run_dir=$(abspath $(GDS_DIR)/drc) > $(GDS_DIR)/drc.log 2>&1 || \
	  { grep -E "Violated|Failed" $(GDS_DIR)/drc.log; exit 1; }

.PHONY: gds gds-density gds-drc
