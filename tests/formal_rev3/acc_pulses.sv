// The counter pulses of the accumulation units (acc_front and a bank slice),
// behind the existing acc root, are high only in a cycle after that root's
// enable was high. The sequencer drives them as in shingle_core, clocked by
// the free clock with its enable register. An event comes from the receiver
// only in a cycle after the acceptance window or its backlog tail was open,
// and the sequencer waits on that backlog, as the receiver's
// proof shows. fuse_ctrl's outputs, the tag table's group and the capture
// numbers are left free, which allows more than fuse_ctrl and the receiver
// do. The bank slices are alike, so one stands for all.
module acc_pulses (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        dp_rst_n,
  input  logic        out_rst_n,
  input  logic        out_div_clk,
  input  logic        event_valid,
  input  logic        window_backlog,
  input  logic [9:0]  event_code,
  input  logic [3:0]  event_tag,
  input  logic [7:0]  event_capture,
  input  logic [7:0]  capture_count,
  input  logic [7:0]  oldest_capture,
  input  logic [3:0]  tag_group,
  input  logic        flag_overflow,
  input  logic        run,
  input  logic [15:0] shots,
  input  logic [15:0] shot_period,
  input  logic [15:0] drain,
  input  logic [3:0]  dither_max,
  input  logic [15:0] bins_per_tick,
  input  logic        buffer_free,
  input  logic        sweep_busy,
  input  logic        fuse_done,
  input  logic        fuse_ctrl_clk_request,
  input  logic        fuse_acc_clk_request,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  input  logic        clr_en,
  input  logic [8:0]  clr_addr,
  input  logic        bist_clk_request,
  input  logic        bist_en,
  output logic        cnt_event,
  output logic        cnt_drop_negative,
  output logic        cnt_saturate
);

  localparam int GROUPS = 8;

  // Root enables
  logic seq_clk_request;
  logic seq_clk_en_q;
  logic acc_clk_en_q;
  logic pixel_active;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      seq_clk_en_q <= 1'b1;
    end else begin
      seq_clk_en_q <= seq_clk_request | fuse_ctrl_clk_request;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      acc_clk_en_q <= 1'b0;
    end else begin
`ifdef NO_PIXEL
      acc_clk_en_q <= fuse_acc_clk_request | bist_clk_request;
`else
      acc_clk_en_q <= pixel_active | fuse_acc_clk_request | bist_clk_request;
`endif
    end
  end

  // Sequencer
  logic                 fuse_start;
  logic [3:0]           tag_lookup;
  logic [3:0]           table_group;
  logic [3:0]           reuse_tag;
  logic [3:0]           reuse_group;
  logic [GROUPS*10-1:0] dither_offset;
  logic [9:0]           usable_limit;
  logic                 accept;
  logic [15:0]          pixel_number;
  logic                 stall;
  logic [15:0]          pixel_status;
  logic                 shot_start;
  logic                 laser_trig;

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
    .window_backlog (window_backlog),
    .tag_lookup    (tag_lookup),
    .tag_group     (table_group),
    .reuse_tag     (reuse_tag),
    .reuse_group   (reuse_group),
    .dither_offset (dither_offset),
    .usable_limit  (usable_limit),
    .accept        (accept),
    .fuse_start    (fuse_start),
    .pixel_number  (pixel_number),
    .pixel_active  (pixel_active),
    .stall         (stall),
    .flag_overflow (flag_overflow),
    .flag_negative (cnt_drop_negative),
    .flag_saturate (cnt_saturate),
    .pixel_status  (pixel_status),
    .shot_start    (shot_start),
    .laser_trig    (laser_trig)
  );

  // Events from the receiver, within the window and its tail
  logic window;

  window_tail u_window (
    .clk     (clk),
    .rst_n   (core_rst_n & dp_rst_n),
    .accept  (accept),
    .backlog (window_backlog),
    .window  (window)
  );

  pulse_source u_events (
    .clk    (clk),
    .rst_n  (core_rst_n),
    .enable (window),
    .pulse  (event_valid)
  );

  always_comb if (core_rst_n && dp_rst_n) assume (!window_backlog || u_window.tail);

  // Accumulation front end and one bank slice
  logic [GROUPS-1:0] bank_event_valid;
  logic [9:0]        bank_event_bin;
  logic [31:0]       bank_rd_data;

  acc_front #(
    .GROUPS (GROUPS)
  ) u_acc_front (
    .clk              (clk),
    .rst_n            (dp_rst_n),
    .event_valid      (event_valid),
    .event_code       (event_code),
    .event_tag        (event_tag),
    .event_capture    (event_capture),
    .capture_count    (capture_count),
    .oldest_capture   (oldest_capture),
    .accept           (accept),
    .shot_start       (shot_start),
    .reuse_tag        (reuse_tag),
    .reuse_group      (reuse_group),
    .tag_lookup       (tag_lookup),
    .tag_group        (tag_group),
    .dither_offset    (dither_offset),
    .bank_event_valid (bank_event_valid),
    .bank_event_bin   (bank_event_bin),
    .accumulated      (cnt_event),
    .drop_negative    (cnt_drop_negative)
  );

  bank_slice u_bank_slice (
    .clk           (clk),
    .rst_n         (dp_rst_n),
    .capture_rst_n (core_rst_n),
    .event_valid   (bank_event_valid[0]),
    .event_bin     (bank_event_bin),
    .rd_en         (rd_en),
    .rd_addr       (rd_addr),
    .clr_en        (clr_en),
    .clr_addr      (clr_addr),
    .rd_data       (bank_rd_data),
    .saturate      (cnt_saturate),
    .bist_en       (bist_en),
    .bist_a_men    (1'b0),
    .bist_a_wen    (1'b0),
    .bist_a_addr   (9'd0),
    .bist_a_din    (32'd0),
    .bist_b_men    (1'b0),
    .bist_b_ren    (1'b0),
    .bist_b_addr   (9'd0)
  );

  reset_order u_reset_order (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .dp_rst_n   (dp_rst_n)
  );

  pulse_check u_pulses (
    .clk    (clk),
    .rst_n  (core_rst_n),
    .enable (acc_clk_en_q),
    .pulse  (cnt_event | cnt_drop_negative | cnt_saturate)
  );

endmodule
