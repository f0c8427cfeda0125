# Release 1.2: release 1.1 cleaned up for the kit's whole DRC deck. The pad
# links are split below the slot width on 1.1's routed database, and the
# layers whose fill breaks the kit's spacing are filled again on one grid.

ECO2_DIR     := build/eco2
ECO2_PNR     := $(ECO2_DIR)/pnr
ECO2_START   := $(ECO1_PNR)/final
ECO2_SIGNOFF := build/signoff/shingle-eco2
ECO2_OWN     := $(ECO2_DIR)/own

# The stage reruns when the content of the start layout or of its scripts
# changes
ECO2_INPUTS := flow/eco2.tcl flow/pad_links.tcl flow/settings.tcl flow/setup.tcl flow/corners.tcl constraints/func.sdc \
  $(ECO2_START).def

$(ECO2_PNR)/eco2.hash: $(ECO2_INPUTS) FORCE
	@mkdir -p $(@D)
	@md5sum $(ECO2_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO2_PNR)/final.odb: $(ECO2_PNR)/eco2.hash $(ECO2_START).odb
	@echo "layout stage eco2"
	@export NUM_CORES=$(PNR_THREADS) RESULTS_DIR=$(ECO2_PNR) INPUT_DB=$(ECO2_START).odb \
	  SDC_FILE=constraints/func.sdc && \
	  /usr/bin/time -f "eco2 %e s" -o $(ECO2_PNR)/eco2.time \
	  $(PNR) -exit flow/eco2.tcl > $(ECO2_PNR)/eco2.log 2>&1 || \
	  { tail -20 $(ECO2_PNR)/eco2.log; exit 1; }
	@cat $(ECO2_PNR)/eco2.time
	@sed -n '/^Pad links/,/^u_pad_vss_south2/p' $(ECO2_PNR)/eco2.log

$(ECO2_PNR)/final.def $(ECO2_PNR)/final.v: $(ECO2_PNR)/final.odb

eco2-layout: $(ECO2_PNR)/final.odb

# GDS: the cells and wires merged as for 1.1, then 1.2's fill beside 1.1's
ECO2_GDS := $(ECO2_PNR)/shingle.gds

eco2-gds: eco2-layout eco1-gds
	$(MAKE) --no-print-directory $(ECO2_DIR)/merge/shingle_merged.gds GDS_DIR=$(ECO2_DIR)/merge GDS_DEF=$(ECO2_PNR)/final.def
	$(MAKE) --no-print-directory $(ECO2_GDS)

$(ECO2_GDS): $(ECO2_DIR)/merge/shingle_merged.gds $(ECO1_PNR)/shingle.gds scripts/gds_refill.py scripts/gds_fill.py
	/usr/bin/time -f "gds refill %e s" -o $(ECO2_PNR)/shingle_refill.time \
	  $(GDS_PYTHON) scripts/gds_refill.py --in $< --before $(ECO1_PNR)/shingle.gds --out $@ --threads 8 \
	  > $(ECO2_PNR)/shingle_refill.log 2>&1 || { tail -20 $(ECO2_PNR)/shingle_refill.log; exit 1; }
	@cat $(ECO2_PNR)/shingle_refill.log $(ECO2_PNR)/shingle_refill.time

# Hand-off views: every mode's SDC, and the forwarded clock in the Liberty
ECO2_HANDOFF := HANDOFF_DIR=$(ECO2_DIR)/handoff HANDOFF_DEF=$(ECO2_PNR)/final.def HANDOFF_GDS=$(ECO2_GDS) \
  HANDOFF_MODES="func shift capture bist scan_enable" HANDOFF_FORWARDED_CLOCK="out_clk clk 2"

eco2-handoff: eco2-gds
	$(MAKE) --no-print-directory handoff $(ECO2_HANDOFF)

eco2: eco2-handoff

.PHONY: eco2-layout eco2-gds eco2-handoff eco2

# Release 1.1 as rebuilt here against its digests
RELEASE11_DIGESTS := eco/release-1.1.sha256

release11-rebuilt:
	$(call release_rebuilt,$(RELEASE11_DIGESTS),1.1)

.PHONY: release11-rebuilt

# Release 1.2 as rebuilt here against the digests of its sign-off run. Its
# netlist is 1.1's.
RELEASE12_DIGESTS := eco/release-1.2.sha256

release12-rebuilt:
	$(call release_rebuilt,$(RELEASE12_DIGESTS),1.2)

.PHONY: release12-rebuilt

# Sign-off of release 1.2, the kit's extra rules counted. The extra rules
# run on one thread for over three hours, so the run starts as soon as the
# GDS is there, beside the other releases' runs.
eco2-signoff-run:
	signoff run signoff/shingle_eco2.toml -j 6 --out $(ECO2_SIGNOFF) $(SIGNOFF_FLAGS)

.PHONY: eco2-signoff-run

# Cells, pins and signal wires as release 1.1 has them
eco2-def-sections:
	@python3 scripts/def_sections.py --before $(ECO2_START).def --after $(ECO2_PNR)/final.def \
	  --same COMPONENTS PINS NETS

# Release 1.2 against 1.1 in the GDS: only the top metals, the vias between
# them and the fill of the layers filled again may differ
ECO2_CHANGED_LAYERS := 126/0 133/0 134/0 10/22 30/22 67/22

eco2-gds-xor:
	@$(GDS_PYTHON) scripts/gds_layer_xor.py --before $(ECO1_PNR)/shingle.gds --after $(ECO2_GDS) \
	  --may-differ $(ECO2_CHANGED_LAYERS)

eco2-spare-coverage:
	@$(MAKE) --no-print-directory eco1-spare-coverage ECO1_PNR=$(ECO2_PNR) ECO1_OWN=$(ECO2_OWN)

eco2-readback:
	@$(MAKE) --no-print-directory handoff-readback $(ECO2_HANDOFF) HANDOFF_CHECKS_DIR=$(ECO2_DIR)/handoff_checks; \
	status=$$?; \
	tail -n 3 $(ECO2_DIR)/handoff_checks/readback/report.txt; \
	exit $$status

.PHONY: eco2-def-sections eco2-gds-xor eco2-spare-coverage eco2-readback

# The project's own checks on the release 1.2 netlist and layout. The clock
# gate check reads the sign-off command's parasitics, so it follows the run.
ECO2_SCRIPTS := eco2-def-sections bist-netlist reset-x power-idle gate-share spare-distance eco2-spare-coverage \
  eco2-gds-xor fill-coverage check_scan scan-shift eco2-readback

eco2-scripts eco2-clock-gates: export CHECKS_DIR = $(ECO2_DIR)/checks
eco2-scripts eco2-clock-gates: export OWN_CHECKS_DIR = $(ECO2_OWN)
eco2-scripts eco2-clock-gates: export GATE_NETLIST = $(ECO2_PNR)/final.v
eco2-scripts eco2-clock-gates: export LAYOUT_DEF = $(ECO2_PNR)/final.def
eco2-scripts eco2-clock-gates: export CHECK_DEF = $(ECO2_PNR)/final.def
eco2-scripts eco2-clock-gates: export SIGNOFF_OUT = $(ECO2_SIGNOFF)
eco2-scripts eco2-clock-gates: export SCAN_NETLIST = $(ECO2_PNR)/final.v
eco2-scripts eco2-clock-gates: export SCAN_REPORT = build/pnr/scan_chains.rpt
eco2-scripts eco2-clock-gates: export SCAN_LOG = $(ECO2_DIR)/scan_shift.log
eco2-scripts eco2-clock-gates: export NETLIST_REVISION = 2
eco2-scripts:
	scripts/run_checks.sh $(ECO2_SCRIPTS)

eco2-clock-gates:
	scripts/run_checks.sh clock-gates

.PHONY: eco2-scripts eco2-clock-gates

# Pictures of one pad link (u_pad_vss_south0) and of one former Metal2 fill
# marker, in releases 1.1 and 1.2
ECO2_LAYER_COLOURS := $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp
ECO2_PICTURES := doc/eco2_pad_link_1.1.png doc/eco2_pad_link_1.2.png doc/eco2_fill_1.1.png doc/eco2_fill_1.2.png

$(ECO2_PICTURES) &: $(ECO1_PNR)/shingle.gds $(ECO2_GDS) scripts/gds_picture.py
	@for release in 1.1:$(ECO1_PNR) 1.2:$(ECO2_PNR); do \
	  $(GDS_PYTHON) scripts/gds_picture.py --gds $${release#*:}/shingle.gds --layers $(ECO2_LAYER_COLOURS) \
	    --box 705 285 800 355 --show 126/0 134/0 133/0 --out doc/eco2_pad_link_$${release%%:*}.png || exit 1; \
	  $(GDS_PYTHON) scripts/gds_picture.py --gds $${release#*:}/shingle.gds --layers $(ECO2_LAYER_COLOURS) \
	    --box 1309 1479 1322 1490 --show 10/22 10/0 --out doc/eco2_fill_$${release%%:*}.png || exit 1; \
	done

eco2-picture: $(ECO2_PICTURES)

.PHONY: eco2-picture
