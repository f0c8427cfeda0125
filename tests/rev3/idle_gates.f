rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/clock_gate.sv
rtl/clock_mux.sv
rtl/sram_2p_512x32.sv
rtl/sram_1p_512x32.sv
rtl/ev_rx.sv
rtl/acc_front.sv
rtl/bank_slice.sv
rtl/fuse_ctrl.sv
rtl/sort_net.sv
rtl/peak_engine.sv
rtl/readout.sv
rtl/shot_seq.sv
rtl/spi_slave.sv
rtl/ctrl_regs.sv
rtl/mbist.sv
rtl/shingle_core.sv
tests/rev3/idle_gates_tb.sv
