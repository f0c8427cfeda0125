// The register file with its root enable as shingle_core builds it, clocked
// by the free clock as if its gate were transparent. The pulses it counts
// come from the receiver, the accumulation units and the sequencer, each high
// only in a cycle after its unit's enable was high. The readout's enable is
// followed as well, and is left free.
module regs_root (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        rd_req_toggle,
  input  logic [6:0]  rd_addr,
  input  logic        wr_req_toggle,
  input  logic [6:0]  wr_addr,
  input  logic [15:0] wr_data,
  input  logic        rx_clk_en,
  input  logic        acc_clk_en,
  input  logic        seq_clk_en,
  input  logic        readout_clk_en,
  input  logic        cnt_event,
  input  logic        cnt_drop_idle,
  input  logic        cnt_drop_negative,
  input  logic        cnt_fifo_overflow,
  input  logic        cnt_stall,
  input  logic        cnt_saturate,
  input  logic        fuse_done,
  input  logic [9:0]  fuse_cycles,
  input  logic [9:0]  usable_limit,
  input  logic [15:0] pixel_number,
  input  logic        pixel_active,
  input  logic        fuse_busy,
  input  logic        sweep_busy,
  input  logic        frame_busy,
  input  logic        dp_in_reset,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic        bist_refused,
  input  logic [9:0]  bist_fail_map,
  output logic [15:0] rd_data,
  output logic        rd_ack_toggle,
  output logic        soft_reset,
  output logic        run,
  output logic        bist_start
);

  logic        clk_request;
  logic        regs_clk_en_q;
  logic [15:0] shots;
  logic [15:0] shot_period;
  logic [15:0] drain;
  logic [3:0]  dither_max;
  logic [15:0] bins_per_tick;
  logic [3:0]  rank;
  logic [9:0]  min_sep;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      regs_clk_en_q <= 1'b0;
    end else begin
`ifdef NO_FOLLOWERS
      regs_clk_en_q <= clk_request;
`else
      regs_clk_en_q <= clk_request | rx_clk_en | acc_clk_en | seq_clk_en | readout_clk_en;
`endif
    end
  end

  ctrl_regs #(
    .GROUPS (8)
  ) u_ctrl_regs (
    .clk               (clk),
    .sync_clk          (clk),
    .rst_n             (core_rst_n),
    .clk_en            (regs_clk_en_q),
    .clk_request       (clk_request),
    .rd_req_toggle     (rd_req_toggle),
    .rd_addr           (rd_addr),
    .wr_req_toggle     (wr_req_toggle),
    .wr_addr           (wr_addr),
    .wr_data           (wr_data),
    .rd_data           (rd_data),
    .rd_ack_toggle     (rd_ack_toggle),
    .soft_reset        (soft_reset),
    .run               (run),
    .shots             (shots),
    .shot_period       (shot_period),
    .drain             (drain),
    .dither_max        (dither_max),
    .bins_per_tick     (bins_per_tick),
    .rank              (rank),
    .min_sep           (min_sep),
    .bist_start        (bist_start),
    .cnt_event         (cnt_event),
    .cnt_drop_idle     (cnt_drop_idle),
    .cnt_drop_negative (cnt_drop_negative),
    .cnt_fifo_overflow (cnt_fifo_overflow),
    .cnt_stall         (cnt_stall),
    .cnt_saturate      (cnt_saturate),
    .fuse_done         (fuse_done),
    .fuse_cycles       (fuse_cycles),
    .usable_limit      (usable_limit),
    .pixel_number      (pixel_number),
    .pixel_active      (pixel_active),
    .fuse_busy         (fuse_busy),
    .sweep_busy        (sweep_busy),
    .frame_busy        (frame_busy),
    .dp_in_reset       (dp_in_reset),
    .bist_busy         (bist_busy),
    .bist_done         (bist_done),
    .bist_refused      (bist_refused),
    .bist_fail_map     (bist_fail_map)
  );

  // Pulses as their units guarantee them
  pulse_source u_rx_pulses (
    .clk    (clk),
    .rst_n  (core_rst_n),
    .enable (rx_clk_en),
    .pulse  (cnt_drop_idle | cnt_fifo_overflow)
  );

  pulse_source u_acc_pulses (
    .clk    (clk),
    .rst_n  (core_rst_n),
    .enable (acc_clk_en),
    .pulse  (cnt_event | cnt_drop_negative | cnt_saturate)
  );

  pulse_source u_seq_pulses (
    .clk    (clk),
    .rst_n  (core_rst_n),
    .enable (seq_clk_en),
    .pulse  (cnt_stall | fuse_done)
  );

  logic started;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb if (!started) assume (!core_rst_n);

  // Every register but the request synchronizers
  logic [95:0] counters;

  for (genvar i = 0; i < 6; i++) begin : g_counters
    assign counters[i*16 +: 16] = u_ctrl_regs.counter_q[i];
  end

  logic [174:0] register_state;

  assign register_state = {u_ctrl_regs.rd_seen_q, u_ctrl_regs.wr_seen_q, soft_reset, run, shots, shot_period, drain,
                           dither_max, bins_per_tick, rank, min_sep, bist_start, u_ctrl_regs.cnt_clear_q,
                           u_ctrl_regs.events_q, u_ctrl_regs.events_hi_q, u_ctrl_regs.fuse_done_q,
                           u_ctrl_regs.fuse_cycles_q, u_ctrl_regs.fuse_cycles_max_q, rd_data, u_ctrl_regs.rd_answer_q,
                           rd_ack_toggle};

  hold_check #(
    .WIDTH (175 + 96)
  ) u_hold (
    .clk    (clk),
    .rst_n  (core_rst_n),
    .enable (regs_clk_en_q),
    .state  ({register_state, counters})
  );

endmodule
