# Release 1.1: the RANK limit as a metal ECO on the routed release 1.0 layout.
# The patched RTL, model and bench live in a copy under build/, so that the
# committed sources still build release 1.0.

ECO1_DIR       := build/eco1
ECO1_SRC       := $(ECO1_DIR)/src
ECO1_PATCH     := eco/rank_limit.patch
ECO1_DESIGN    := eco/design.json
ECO1_PNR       := $(ECO1_DIR)/pnr
ECO1_START     := build/pnr/final
ECO1_SIGNOFF   := build/signoff/shingle-eco1
ECO1_OWN       := $(ECO1_DIR)/own

# Patched copy. Only files whose content changed get a new date, so that
# synthesis reruns on a real change alone.
eco1-src:
	@rm -rf $(ECO1_SRC).new && mkdir -p $(ECO1_SRC).new
	@cp -r rtl model tb $(ECO1_SRC).new/
	@patch -s -p1 -d $(ECO1_SRC).new < $(ECO1_PATCH)
	@mkdir -p $(ECO1_SRC)
	@rsync -rc --delete $(ECO1_SRC).new/ $(ECO1_SRC)/
	@rm -rf $(ECO1_SRC).new
	@echo "patched sources in $(ECO1_SRC)"

# The register file unit bench of release 1.1, patched in a copy of its own
# and run on the patched RTL. With ECO1_UNIT_RTL=rtl it runs on release 1.0's
# RTL, where it must fail.
ECO1_UNIT          := $(ECO1_DIR)/unit
ECO1_UNIT_PATCH    := eco/spi_regs_rank.patch
ECO1_UNIT_RTL      ?= $(ECO1_SRC)/rtl
ECO1_UNIT_SPI_LIST := $(ECO1_UNIT)/spi_regs.f

eco1-unit-spi-regs: eco1-src
	@rm -rf $(ECO1_UNIT) && mkdir -p $(ECO1_UNIT)/tests/unit
	@cp tests/unit/spi_regs_tb.sv $(ECO1_UNIT)/tests/unit/
	@patch -s -p1 -d $(ECO1_UNIT) < $(ECO1_UNIT_PATCH)
	@sed -e 's|^rtl/|$(ECO1_UNIT_RTL)/|' -e 's|^tests/unit/|$(ECO1_UNIT)/tests/unit/|' tests/unit/spi_regs.f > $(ECO1_UNIT_SPI_LIST)
	@if grep -v -e '^$(ECO1_UNIT_RTL)/' -e '^$(ECO1_UNIT)/' $(ECO1_UNIT_SPI_LIST); then \
	  echo "eco1-unit-spi-regs: the lines above are outside the copies"; exit 1; fi
	$(MAKE) --no-print-directory listed-bench BENCH_LIST=$(ECO1_UNIT_SPI_LIST) BENCH_TOP=spi_regs_tb

# The patched RTL's own synthesis, the reference of the equivalence check
eco1-synth: eco1-src
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO1_DIR)/synth DESIGN_JSON=$(ECO1_DESIGN)

# The ECO stage reruns when the content of the start layout or of its
# scripts and constraints changes
ECO1_INPUTS := flow/eco1.tcl flow/settings.tcl flow/setup.tcl flow/corners.tcl \
  constraints/func.sdc constraints/shift.sdc constraints/test.sdc constraints/capture.sdc constraints/bist.sdc \
  constraints/scan_enable.sdc \
  $(ECO1_START).def

$(ECO1_PNR)/eco1.hash: $(ECO1_INPUTS) FORCE
	@mkdir -p $(@D)
	@md5sum $(ECO1_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO1_PNR)/eco1.odb: $(ECO1_PNR)/eco1.hash $(ECO1_START).odb
	@echo "layout stage eco1"
	@export NUM_CORES=$(PNR_THREADS) RESULTS_DIR=$(ECO1_PNR) INPUT_DB=$(ECO1_START).odb \
	  SDC_FILE=constraints/func.sdc && \
	  /usr/bin/time -f "eco1 %e s" -o $(ECO1_PNR)/eco1.time \
	  $(PNR) -exit flow/eco1.tcl > $(ECO1_PNR)/eco1.log 2>&1 || \
	  { tail -20 $(ECO1_PNR)/eco1.log; exit 1; }
	@cat $(ECO1_PNR)/eco1.time
	@sed -n '/^Spare cells used/,/^Nets changed/p;/^ECO result/,$$p' $(ECO1_PNR)/eco1.log

$(ECO1_PNR)/final.def $(ECO1_PNR)/final.v: $(ECO1_PNR)/eco1.odb

eco1-layout: $(ECO1_PNR)/eco1.odb

# GDS and hand-off views of release 1.1
eco1-gds: eco1-layout
	$(MAKE) --no-print-directory gds GDS_DIR=$(ECO1_PNR) GDS_DEF=$(ECO1_PNR)/final.def

eco1-handoff: eco1-gds
	$(MAKE) --no-print-directory handoff GDS_DIR=$(ECO1_PNR) GDS_DEF=$(ECO1_PNR)/final.def \
	  HANDOFF_DIR=$(ECO1_DIR)/handoff HANDOFF_DEF=$(ECO1_PNR)/final.def

eco1: eco1-synth eco1-handoff

.PHONY: eco1-src eco1-unit-spi-regs eco1-synth eco1-layout eco1-gds eco1-handoff eco1

# Spare groups left whole after the ECO, the start of the next one
eco1-spare-coverage:
	@test -f "$(ECO1_PNR)/final.def" || { echo "spare-coverage FAIL: no layout $(ECO1_PNR)/final.def"; exit 1; }
	@mkdir -p $(ECO1_OWN)
	@DEF_FILE=$(ECO1_PNR)/final.def SPARE_GROUP_PATTERN='$(SPARE_GROUP_PATTERN)' SPARE_WHOLE_ONLY=1 \
	  $(OPENROAD) -no_splash -exit scripts/spare_distance.tcl > $(ECO1_OWN)/spare_coverage.log 2>&1; \
	status=$$?; \
	grep -v "^\[INFO" $(ECO1_OWN)/spare_coverage.log | tail -n 14; \
	grep -q "^spare-coverage REPORT" $(ECO1_OWN)/spare_coverage.log && [ $$status -eq 0 ] || \
	  { echo "spare-coverage FAIL: the check did not finish"; exit 1; }

.PHONY: eco1-spare-coverage

# A release as rebuilt here against its digests: netlist and DEF byte for
# byte, the GDS without the dates in its headers. Arguments: the digest file
# and the release number. Lines of the digest file that start with # are
# comments, and a file with no digest line fails.
define release_rebuilt
	@fail=0; \
	grep -q '^[0-9a-f]\{64\} ' $(1) 2>/dev/null || { echo "$@ FAIL: no digests in $(1)"; exit 1; }; \
	while read -r expected path; do \
	  case $$expected in '#'*|'') continue ;; esac; \
	  case $$path in \
	    *.gds) actual=$$($(GDS_PYTHON) scripts/gds_digest.py $$path | cut -d' ' -f1) ;; \
	    *) actual=$$(sha256sum $$path | cut -d' ' -f1) ;; \
	  esac; \
	  if [ -n "$$actual" ] && [ "$$actual" = "$$expected" ]; then echo "  $$path: $${actual:0:16} as release $(2)"; \
	  else echo "  $$path: $${actual:-unread} against $${expected:0:16}"; fail=1; fi; \
	done < $(1); \
	if [ $$fail -ne 0 ]; then echo "$@ FAIL"; exit 1; fi; \
	echo "$@ PASS: netlist, DEF and GDS content equal release $(2)'s"
endef

RELEASE1_DIGESTS := eco/release-1.0.sha256

release1-rebuilt:
	$(call release_rebuilt,$(RELEASE1_DIGESTS),1.0)

.PHONY: release1-rebuilt

# Sign-off of release 1.1
eco1-signoff-run:
	signoff run signoff/shingle_eco1.toml -j 8 --out $(ECO1_SIGNOFF) $(SIGNOFF_FLAGS)

# The project's own checks on the release 1.1 netlist and layout, with the
# chain report of the release 1.0 stitch, which the ECO leaves as it is
ECO1_SCRIPTS := bist-netlist reset-x power-idle gate-share spare-distance eco1-spare-coverage eco1-gds-xor \
  fill-coverage clock-gates check_scan scan-shift

eco1-scripts: export CHECKS_DIR = $(ECO1_DIR)/checks
eco1-scripts: export OWN_CHECKS_DIR = $(ECO1_OWN)
eco1-scripts: export GATE_NETLIST = $(ECO1_PNR)/final.v
eco1-scripts: export LAYOUT_DEF = $(ECO1_PNR)/final.def
eco1-scripts: export CHECK_DEF = $(ECO1_PNR)/final.def
eco1-scripts: export SIGNOFF_OUT = $(ECO1_SIGNOFF)
eco1-scripts: export SCAN_NETLIST = $(ECO1_PNR)/final.v
eco1-scripts: export SCAN_REPORT = build/pnr/scan_chains.rpt
eco1-scripts: export SCAN_LOG = $(ECO1_DIR)/scan_shift.log
eco1-scripts: export NETLIST_REVISION = 2
eco1-scripts:
	scripts/run_checks.sh $(ECO1_SCRIPTS)

.PHONY: eco1-signoff-run eco1-scripts

# Pictures of the changed nets and the spare cells used
ECO1_PICTURES := doc/eco1_rank.png doc/eco1_scan_enable.png

$(ECO1_PICTURES) &: $(ECO1_PNR)/eco1.odb flow/eco_picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(ECO1_PNR)/final.def CHANGES_FILE=$(ECO1_PNR)/eco1.changes \
	  IMAGE_PREFIX=doc/eco1 IMAGE_WIDTH=800 $(OPENROAD) -gui flow/eco_picture.tcl > $(ECO1_PNR)/picture.log 2>&1

eco1-picture: $(ECO1_PICTURES)

.PHONY: eco1-picture

# Release 1.1 against 1.0 in the GDS, fill included: only Metal1 to Metal5,
# their fill and Via1 to Via4 may differ
ECO1_METAL_LAYERS := 8/0 8/22 10/0 10/22 30/0 30/22 50/0 50/22 67/0 67/22 19/0 29/0 49/0 66/0

eco1-gds-xor:
	@$(GDS_PYTHON) scripts/gds_layer_xor.py --before build/pnr/shingle.gds --after $(ECO1_PNR)/shingle.gds \
	  --may-differ $(ECO1_METAL_LAYERS)

.PHONY: eco1-gds-xor

# scan_en against the test clock in both releases, on the sign-off command's
# layouts and parasitics: slack, largest net and worst slew at the SCE pins.
# A report; release 1.0 misses hold here, which release 1.1 mends.
SCAN_ENABLE_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
RELEASE1_SIGNOFF    := build/signoff/shingle

scan-enable-tree:
	@mkdir -p $(ECO1_OWN)/scan_enable
	@for release in 1.0:$(RELEASE1_SIGNOFF) 1.1:$(ECO1_SIGNOFF); do \
	  for corner in $(SCAN_ENABLE_CORNERS); do \
	    log=$(ECO1_OWN)/scan_enable/$${release%%:*}_$$corner.log; \
	    CORNER=$$corner SIGNOFF_DIR=$${release#*:} $(OPENROAD) -no_splash -exit scripts/scan_enable_tree.tcl > $$log 2>&1; \
	    status=$$?; \
	    if [ $$status -ne 0 ] || ! grep -q "worst hold slack" $$log; then \
	      tail -n 5 $$log; echo "scan-enable-tree FAIL: release $${release%%:*} at $$corner did not finish"; exit 1; fi; \
	    echo "release $${release%%:*}:"; grep -E "^scan_en tree|^  worst" $$log; \
	  done; \
	done; \
	echo "scan-enable-tree REPORT: figures above"

.PHONY: scan-enable-tree
