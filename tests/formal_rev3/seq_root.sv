// The sequencer and fuse_ctrl with their shared root enable as shingle_core
// builds it, clocked by the free clock as if the gate were transparent
module seq_root (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        dp_rst_n,
  input  logic        out_rst_n,
  input  logic        out_div_clk,
  input  logic        run,
  input  logic [15:0] shots,
  input  logic [15:0] shot_period,
  input  logic [15:0] drain,
  input  logic [3:0]  dither_max,
  input  logic [15:0] bins_per_tick,
  input  logic        buffer_free,
  input  logic [3:0]  tag_lookup,
  input  logic        flag_overflow,
  input  logic        flag_negative,
  input  logic        flag_saturate,
  input  logic        peak_done,
  input  logic [3:0]  rank,
  input  logic [9:0]  min_sep,
  output logic        shot_start,
  output logic        laser_trig,
  output logic        stall,
  output logic        fuse_done
);

  localparam int GROUPS = 8;

  logic                 seq_clk_request;
  logic                 fuse_ctrl_clk_request;
  logic                 seq_clk_en_q;
  logic                 sweep_busy;
  logic                 fuse_start;
  logic [3:0]           tag_group;
  logic [GROUPS*10-1:0] dither_offset;
  logic [9:0]           usable_limit;
  logic                 accept;
  logic [15:0]          pixel_number;
  logic                 pixel_active;
  logic [15:0]          pixel_status;
  logic                 rd_en;
  logic [8:0]           rd_addr;
  logic                 clr_en;
  logic [8:0]           clr_addr;
  logic                 sort_in_valid;
  logic [8:0]           sort_in_addr;
  logic                 pass_start;
  logic                 fuse_busy;
  logic [9:0]           fuse_cycles;
  logic                 acc_clk_request;
  logic                 fuse_clk_request;
  logic [3:0]           pass_rank;
  logic [9:0]           pass_min_sep;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
`ifdef RESET_CLOSED
      seq_clk_en_q <= 1'b0;
`else
      seq_clk_en_q <= 1'b1;
`endif
    end else begin
      seq_clk_en_q <= seq_clk_request | fuse_ctrl_clk_request;
    end
  end

  shot_seq #(
    .GROUPS (GROUPS)
  ) u_shot_seq (
    .clk           (clk),
    .clk_en        (seq_clk_en_q),
    .clk_request   (seq_clk_request),
    .core_rst_n    (core_rst_n),
    .rst_n         (dp_rst_n),
    .out_rst_n     (out_rst_n),
    .out_div_clk   (out_div_clk),
    .run           (run),
    .shots         (shots),
    .shot_period   (shot_period),
    .drain         (drain),
    .dither_max    (dither_max),
    .bins_per_tick (bins_per_tick),
    .sweep_busy    (sweep_busy),
    .buffer_free   (buffer_free),
    .fuse_done     (fuse_done),
    .tag_lookup    (tag_lookup),
    .tag_group     (tag_group),
    .dither_offset (dither_offset),
    .usable_limit  (usable_limit),
    .accept        (accept),
    .fuse_start    (fuse_start),
    .pixel_number  (pixel_number),
    .pixel_active  (pixel_active),
    .stall         (stall),
    .flag_overflow (flag_overflow),
    .flag_negative (flag_negative),
    .flag_saturate (flag_saturate),
    .pixel_status  (pixel_status),
    .shot_start    (shot_start),
    .laser_trig    (laser_trig)
  );

  fuse_ctrl u_fuse_ctrl (
    .clk              (clk),
    .rst_n            (dp_rst_n),
    .fuse_start       (fuse_start),
    .rank             (rank),
    .min_sep          (min_sep),
    .pass_rank        (pass_rank),
    .pass_min_sep     (pass_min_sep),
    .rd_en            (rd_en),
    .rd_addr          (rd_addr),
    .clr_en           (clr_en),
    .clr_addr         (clr_addr),
    .sort_in_valid    (sort_in_valid),
    .sort_in_addr     (sort_in_addr),
    .pass_start       (pass_start),
    .peak_done        (peak_done),
    .fuse_busy        (fuse_busy),
    .sweep_busy       (sweep_busy),
    .fuse_done        (fuse_done),
    .fuse_cycles      (fuse_cycles),
    .acc_clk_request  (acc_clk_request),
    .fuse_clk_request (fuse_clk_request),
    .ctrl_clk_request (fuse_ctrl_clk_request)
  );

  reset_order u_reset_order (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .dp_rst_n   (dp_rst_n)
  );

  // Core clock registers of the sequencer. The shot pulse, the shot count,
  // the tag table and the trigger run on out_div_clk and are left out.
  logic [GROUPS*4-1:0]  dither_all;
  logic [GROUPS*10-1:0] offset_all;

  for (genvar g = 0; g < GROUPS; g++) begin : g_arrays
    assign dither_all[g*4 +: 4] = u_shot_seq.dither[g];
    assign offset_all[g*10 +: 10] = u_shot_seq.offset[g];
  end

  logic [242:0] sequencer_state;

  assign sequencer_state = {u_shot_seq.state, u_shot_seq.timer, u_shot_seq.shots_left, u_shot_seq.pixel_period,
                            u_shot_seq.pixel_drain, u_shot_seq.pixel_dither_max, u_shot_seq.pixel_bins_per_tick,
                            u_shot_seq.draw_group, u_shot_seq.shot_group, u_shot_seq.pixel_held,
                            u_shot_seq.status_held, pixel_active, pixel_number, stall, fuse_start, accept,
                            u_shot_seq.seen_overflow, u_shot_seq.seen_negative, u_shot_seq.seen_saturate,
                            u_shot_seq.status_bits, u_shot_seq.lfsr, u_shot_seq.taken, u_shot_seq.scale_valid,
                            u_shot_seq.scale_limit, u_shot_seq.scale_target, u_shot_seq.scale_ticks,
                            u_shot_seq.partial_valid, u_shot_seq.partial_limit, u_shot_seq.partial_target,
                            u_shot_seq.partial_low, u_shot_seq.partial_high, u_shot_seq.rounded_valid,
                            u_shot_seq.rounded_limit, u_shot_seq.rounded_target, u_shot_seq.rounded, usable_limit,
                            u_shot_seq.shot_request, u_shot_seq.request_age, u_shot_seq.request_group,
                            u_shot_seq.request_delay};

  // Every register of fuse_ctrl
  logic [62:0] fuse_ctrl_state;

  assign fuse_ctrl_state = {u_fuse_ctrl.phase_q, u_fuse_ctrl.count_q, fuse_busy, sweep_busy, pass_start, fuse_done,
                            fuse_cycles, acc_clk_request, fuse_clk_request, u_fuse_ctrl.walk_delay_valid_q,
                            u_fuse_ctrl.walk_delay_addr_q, clr_en, clr_addr, pass_rank, pass_min_sep};

  hold_check #(
    .WIDTH ($bits(sequencer_state) + $bits(dither_all) + $bits(offset_all) + $bits(fuse_ctrl_state))
  ) u_hold (
    .clk    (clk),
    .rst_n  (core_rst_n & dp_rst_n),
    .enable (seq_clk_en_q),
    .state  ({sequencer_state, dither_all, offset_all, fuse_ctrl_state})
  );

  // Pulses that the register file counts
  pulse_check u_pulses (
    .clk    (clk),
    .rst_n  (core_rst_n),
    .enable (seq_clk_en_q),
    .pulse  (stall | fuse_done)
  );

endmodule
