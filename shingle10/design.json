{
  "top": "shingle",
  "files": [
    "build/g10/src/rtl/sync_2ff.sv",
    "build/g10/src/rtl/reset_sync.sv",
    "build/g10/src/rtl/clock_gate.sv",
    "build/g10/src/rtl/clock_mux.sv",
    "build/g10/src/rtl/sram_2p_512x32.sv",
    "build/g10/src/rtl/sram_1p_512x32.sv",
    "build/g10/src/rtl/ev_rx.sv",
    "build/g10/src/rtl/acc_front.sv",
    "build/g10/src/rtl/bank_slice.sv",
    "build/g10/src/rtl/fuse_ctrl.sv",
    "build/g10/src/rtl/sort_net.sv",
    "build/g10/src/rtl/peak_engine.sv",
    "build/g10/src/rtl/readout.sv",
    "build/g10/src/rtl/shot_seq.sv",
    "build/g10/src/rtl/spi_slave.sv",
    "build/g10/src/rtl/ctrl_regs.sv",
    "build/g10/src/rtl/mbist.sv",
    "build/g10/src/rtl/shingle_core.sv",
    "build/g10/src/rtl/shingle.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.695, "target_ns": 8.695},
    {"port": "ev_clk", "period_ns": 17.391, "target_ns": 17.391},
    {"port": "spi_sclk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "shingle_tb",
    "files": ["build/g10/src/model/shingle_model_pkg.sv", "build/g10/src/tb/shingle_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=accumulate",
      "+test=peaks",
      "+test=ranks",
      "+test=rank_limit",
      "+test=resets",
      "+test=soft_reset_sweep",
      "+test=spi",
      "+test=usable_range",
      "+test=output_bound",
      "+test=bist",
      "+test=port_faults"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/g10/src/model/shingle_model_pkg.sv",
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_event_rate_meps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
