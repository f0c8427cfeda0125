# Simulator commands (Poppy), included by the Makefile

KIT_REF      ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM          ?= poppy
SIM_THREADS  ?= 4
SIM_SEED     ?= 1

# Kit models for our own runs; signoff brings its own
SIM_KIT_FILES := \
  $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT_REF)/sg13g2_io/verilog/sg13g2_io.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

SIM_FLAGS := +define+FUNCTIONAL -nospecify --timescale 1ns/1ps --threads $(SIM_THREADS)

# Unit benches: tests/unit/NAME.f lists the RTL and the bench, whose top is NAME_tb
UNIT_BENCHES := $(patsubst tests/unit/%.f,%,$(wildcard tests/unit/*.f))

unit-%: tests/unit/%.f
	$(SIM) sim -f $< $(SIM_KIT_FILES) $(SIM_FLAGS) --top $*_tb --seed $(SIM_SEED)

unit: $(addprefix unit-,$(UNIT_BENCHES))

# A bench whose file list is made elsewhere, such as a patched copy, with
# BENCH_LIST and BENCH_TOP set by the caller, and its plusargs, such as
# +test=NAME, in BENCH_PLUSARGS
listed-bench: $(BENCH_LIST)
	@test -n "$(BENCH_LIST)" && test -n "$(BENCH_TOP)" || { echo "listed-bench: BENCH_LIST and BENCH_TOP must be set"; exit 1; }
	$(SIM) sim -f $(BENCH_LIST) $(SIM_KIT_FILES) $(SIM_FLAGS) $(BENCH_PLUSARGS) --top $(BENCH_TOP) --seed $(SIM_SEED)

.PHONY: unit listed-bench
