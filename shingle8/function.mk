# Function checks of the derivative: the sign-off command's RTL and bench
# groups on the patched copy

g8-function: g8-src
	signoff run signoff/shingle8.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/g8-function

.PHONY: g8-function

# Netlist benches of the eight-group chip: a patched copy of tests/netlist,
# where BIST names eight banks and the two fused buffers as macros 8 and 9,
# and the power bench runs whole rounds of eight shots
G8_NETLIST_TB    := $(G8_DIR)/tests/netlist
G8_NETLIST_PATCH := shingle8/netlist_benches.patch
G8_GATE_NETLIST  ?= $(firstword $(wildcard $(G8_DIR)/pnr/final.v $(G8_DIR)/pnr/6_global_place.v) $(G8_SYNTH)/shingle.v)

g8-netlist-tb:
	@rm -rf $(G8_NETLIST_TB) && mkdir -p $(G8_NETLIST_TB)
	@cp tests/netlist/* $(G8_NETLIST_TB)/
	@patch -s -p3 -d $(G8_NETLIST_TB) < $(G8_NETLIST_PATCH)
	@for bench in bist_tb power_tb; do grep -q 'localparam int GROUPS = 8;' $(G8_NETLIST_TB)/$$bench.sv || \
	  { echo "g8-netlist-tb: $$bench does not set GROUPS = 8"; exit 1; }; done
	@echo "patched netlist benches in $(G8_NETLIST_TB)"

# BIST and the reset check on the latest derivative netlist, which must exist.
# INFO reads revision 2, as in release 1.1.
G8_NETLIST_CHECKS := bist-netlist reset-x

g8-netlist-benches: export CHECKS_DIR = $(G8_DIR)/checks
g8-netlist-benches: export OWN_CHECKS_DIR = $(G8_OWN)
g8-netlist-benches: export GATE_NETLIST = $(G8_GATE_NETLIST)
g8-netlist-benches: export NETLIST_REVISION = 2
g8-netlist-benches: export NETLIST_TB_DIR = $(G8_NETLIST_TB)
g8-netlist-benches: export BIST_BUFFER1_MACRO = 9
g8-netlist-benches: g8-netlist-tb
	scripts/run_checks.sh $(G8_NETLIST_CHECKS)

.PHONY: g8-netlist-tb g8-netlist-benches

# Register file unit bench of release 1.1 at eight groups, patched in a copy
# of its own and run on the derivative's RTL. With G8_UNIT_RTL=rtl it runs on
# release 1.0's RTL, where it must fail.
G8_UNIT          := $(G8_DIR)/unit
G8_UNIT_PATCHES  := eco/spi_regs_rank.patch shingle8/spi_regs_groups.patch
G8_UNIT_RTL      ?= $(G8_SRC)/rtl
G8_UNIT_SPI_LIST := $(G8_UNIT)/spi_regs.f

g8-unit-spi-regs: g8-src
	@rm -rf $(G8_UNIT) && mkdir -p $(G8_UNIT)/tests/unit
	@cp tests/unit/spi_regs_tb.sv $(G8_UNIT)/tests/unit/
	@for patch in $(G8_UNIT_PATCHES); do patch -s -p1 -d $(G8_UNIT) < $$patch || exit 1; done
	@sed -e 's|^rtl/|$(G8_UNIT_RTL)/|' -e 's|^tests/unit/|$(G8_UNIT)/tests/unit/|' tests/unit/spi_regs.f > $(G8_UNIT_SPI_LIST)
	@if grep -v -e '^$(G8_UNIT_RTL)/' -e '^$(G8_UNIT)/' $(G8_UNIT_SPI_LIST); then \
	  echo "g8-unit-spi-regs: the lines above are outside the copies"; exit 1; fi
	$(MAKE) --no-print-directory listed-bench BENCH_LIST=$(G8_UNIT_SPI_LIST) BENCH_TOP=spi_regs_tb

# Formal proofs of the mutants that no bench can catch, on the derivative's
# units at eight groups, with the usable limit's valid bit among them
G8_FORMAL       := $(G8_DIR)/tests/formal
G8_FORMAL_PATCH := shingle8/mutant_proofs.patch

g8-mutant-proofs: g8-src
	@rm -rf $(G8_FORMAL) && mkdir -p $(G8_FORMAL)
	@cp tests/formal/* $(G8_FORMAL)/
	@patch -s -p3 -d $(G8_FORMAL) < $(G8_FORMAL_PATCH)
	@bash $(G8_FORMAL)/prove.sh $(G8_OWN)/formal && echo "g8-mutant-proofs PASS" || \
	  { echo "g8-mutant-proofs FAIL"; exit 1; }

.PHONY: g8-unit-spi-regs g8-mutant-proofs
