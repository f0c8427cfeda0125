// Sign-off mutant: the clk_en condition of rd_seen_q in ctrl_regs stuck at 1, so the register loads rd_sync at every
// edge of its clock. That clock is the register file's root clock, which has an edge only where its enable, the same
// clk_en, is high. The mutant changes no output if an unqualified copy on the gated clock equals the real register
// in every state. The unguarded task clocks the copy from the free clock and must fail.
module read_seen_check (
  input logic clk,
  input logic core_rst_n,
  input logic rd_req_toggle,
  input logic [6:0] rd_addr,
  input logic wr_req_toggle
);

  logic        clk_request;
  logic        regs_clk_en_q;
  logic        regs_gclk;
  logic [15:0] rd_data;
  logic        rd_ack_toggle;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      regs_clk_en_q <= 1'b0;
    end else begin
      regs_clk_en_q <= clk_request;
    end
  end

  clock_gate u_regs_cg (
    .clk         (clk),
    .enable      (regs_clk_en_q),
    .test_enable (1'b0),
    .gclk        (regs_gclk)
  );

  ctrl_regs #(
    .GROUPS (8)
  ) u_ctrl_regs (
    .clk               (regs_gclk),
    .sync_clk          (clk),
    .rst_n             (core_rst_n),
    .clk_en            (regs_clk_en_q),
    .clk_request       (clk_request),
    .rd_req_toggle     (rd_req_toggle),
    .rd_addr           (rd_addr),
    .wr_req_toggle     (wr_req_toggle),
    .wr_addr           (7'd0),
    .wr_data           (16'd0),
    .rd_data           (rd_data),
    .rd_ack_toggle     (rd_ack_toggle),
    .soft_reset        (),
    .run               (),
    .shots             (),
    .shot_period       (),
    .drain             (),
    .dither_max        (),
    .bins_per_tick     (),
    .rank              (),
    .min_sep           (),
    .bist_start        (),
    .cnt_event         (1'b0),
    .cnt_drop_idle     (1'b0),
    .cnt_drop_negative (1'b0),
    .cnt_fifo_overflow (1'b0),
    .cnt_stall         (1'b0),
    .cnt_saturate      (1'b0),
    .fuse_done         (1'b0),
    .fuse_cycles       (10'd0),
    .usable_limit      (10'd0),
    .pixel_number      (16'd0),
    .pixel_active      (1'b0),
    .fuse_busy         (1'b0),
    .sweep_busy        (1'b0),
    .frame_busy        (1'b0),
    .dp_in_reset       (1'b0),
    .bist_busy         (1'b0),
    .bist_done         (1'b0),
    .bist_refused      (1'b0),
    .bist_fail_map     (10'd0)
  );

  logic seen_unqualified;
  logic copy_clk;

`ifdef UNGUARDED
  assign copy_clk = clk;
`else
  assign copy_clk = regs_gclk;
`endif

  always_ff @(posedge copy_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      seen_unqualified <= 1'b0;
    end else begin
      seen_unqualified <= u_ctrl_regs.rd_sync;
    end
  end

  always_comb assert (seen_unqualified == u_ctrl_regs.rd_seen_q);

endmodule
