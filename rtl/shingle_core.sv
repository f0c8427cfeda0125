// Core of the histogram fuser. Events from the west bus are realigned and
// counted into one bank per shot group; after each pixel the fuser reads all
// banks in parallel, keeps one order statistic per bin and finds the peaks,
// and the readout streams the fused frame to the east pads. Clocks, resets
// and the unit-level clock gates are made here.
module shingle_core #(
  parameter int GROUPS = 10
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic        ev_clk,
  input  logic        ev_valid,
  input  logic [23:0] ev_data,

  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  output logic        out_clk,
  output logic        out_valid,
  output logic        out_frame,
  output logic [15:0] out_data,
  output logic        shot_start,
  output logic        laser_trig,

  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int MACROS = GROUPS + 2;

  // Test clock selection
  logic ev_clk_int;
  logic spi_clk_int;
  logic out_div_q;
  logic out_div_clk;

  clock_mux u_ev_clk_mux (
    .clk_func    (ev_clk),
    .clk_test    (clk),
    .select_test (test_mode),
    .clk_out     (ev_clk_int)
  );

  clock_mux u_spi_clk_mux (
    .clk_func    (spi_sclk),
    .clk_test    (clk),
    .select_test (test_mode),
    .clk_out     (spi_clk_int)
  );

  // The output clock is generated on the mux output, one gate after the divider
  clock_mux u_out_clk_mux (
    .clk_func    (out_div_q),
    .clk_test    (clk),
    .select_test (test_mode),
    .clk_out     (out_div_clk)
  );

  assign out_clk = out_div_clk;

  // Resets
  logic core_rst_n;
  logic dp_rst_n;
  logic ev_rst_n;
  logic dp_hold_q;
  logic dp_arst_n;
  logic spi_frame_rst_n;

  reset_sync u_core_rst (
    .clk        (clk),
    .arst_n     (rst_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_n      (core_rst_n)
  );

  assign dp_arst_n = rst_n & ~dp_hold_q;

  reset_sync u_dp_rst (
    .clk        (clk),
    .arst_n     (dp_arst_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_n      (dp_rst_n)
  );

  reset_sync u_ev_rst (
    .clk        (ev_clk_int),
    .arst_n     (dp_arst_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_n      (ev_rst_n)
  );

  // SPI frame logic is held while chip select is high, since its clock
  // does not run between frames
  assign spi_frame_rst_n = test_mode ? rst_n : (rst_n & ~spi_cs_n);

  // Output clock domain reset. rst_n is synchronized and delayed on the core
  // clock, so that out_clk stops low and restarts at core clock edges. The
  // east output registers clear only while out_clk is stopped, from a cycle
  // after the divider stops until a cycle before it restarts. By then they
  // have loaded the zeros of the datapath, which rst_n cleared at once.
  logic       out_sync_n;
  logic [3:0] out_delay_q;
  logic       out_clear_n_q;
  logic       out_rst_n;

  sync_2ff u_out_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (out_sync_n)
  );

  // out_sync_n falls asynchronously, so the first delay stage is a
  // synchronizer stage. The OR masks that fall, since the last stage is
  // still high then.
  always_ff @(posedge clk) begin
    out_delay_q <= {out_delay_q[2:0], out_sync_n};
    out_clear_n_q <= out_sync_n | out_delay_q[3];
  end

  reset_sync u_out_rst (
    .clk        (clk),
    .arst_n     (out_clear_n_q),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_n      (out_rst_n)
  );

  // Output clock divider. A reset would cut an out_clk period short, so it
  // has none and stops low on its own.
  always_ff @(posedge clk) begin
    out_div_q <= out_delay_q[2] & ~out_div_q;
  end

  // Register file and SPI
  logic        spi_rd_req_toggle;
  logic [6:0]  spi_rd_addr;
  logic        spi_wr_req_toggle;
  logic [6:0]  spi_wr_addr;
  logic [15:0] spi_wr_data;
  logic [15:0] reg_rd_data;
  logic        reg_rd_ack_toggle;

  spi_slave u_spi_slave (
    .clk            (spi_clk_int),
    .frame_rst_n    (spi_frame_rst_n),
    .hold_rst_n     (rst_n),
    .mosi           (spi_mosi),
    .miso           (spi_miso),
    .rd_req_toggle  (spi_rd_req_toggle),
    .rd_addr        (spi_rd_addr),
    .wr_req_toggle  (spi_wr_req_toggle),
    .wr_addr        (spi_wr_addr),
    .wr_data        (spi_wr_data),
    .rd_data        (reg_rd_data),
    .rd_ack_toggle  (reg_rd_ack_toggle)
  );

  logic        cfg_soft_reset;
  logic        cfg_run;
  logic [15:0] cfg_shots;
  logic [15:0] cfg_shot_period;
  logic [15:0] cfg_drain;
  logic [3:0]  cfg_dither_max;
  logic [15:0] cfg_bins_per_tick;
  logic [3:0]  cfg_rank;
  logic [9:0]  cfg_min_sep;
  logic        cmd_bist_start;

  logic        cnt_event;
  logic        cnt_drop_idle;
  logic        cnt_drop_negative;
  logic        cnt_fifo_overflow;
  logic        cnt_stall;
  logic        cnt_saturate;
  logic        fuse_done;
  logic [9:0]  fuse_cycles;
  logic [9:0]  usable_limit;
  logic [15:0] pixel_number;
  logic        pixel_active;
  logic        fuse_busy;
  logic        sweep_busy;
  logic        frame_busy;
  logic        bist_busy;
  logic        bist_done;
  logic        bist_refused;
  logic [MACROS-1:0] bist_fail_map;
  logic        bist_hold;

  ctrl_regs #(
    .GROUPS (GROUPS)
  ) u_ctrl_regs (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .rd_req_toggle     (spi_rd_req_toggle),
    .rd_addr           (spi_rd_addr),
    .wr_req_toggle     (spi_wr_req_toggle),
    .wr_addr           (spi_wr_addr),
    .wr_data           (spi_wr_data),
    .rd_data           (reg_rd_data),
    .rd_ack_toggle     (reg_rd_ack_toggle),
    .soft_reset        (cfg_soft_reset),
    .run               (cfg_run),
    .shots             (cfg_shots),
    .shot_period       (cfg_shot_period),
    .drain             (cfg_drain),
    .dither_max        (cfg_dither_max),
    .bins_per_tick     (cfg_bins_per_tick),
    .rank              (cfg_rank),
    .min_sep           (cfg_min_sep),
    .bist_start        (cmd_bist_start),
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
    .dp_in_reset       (~dp_rst_n),
    .bist_busy         (bist_busy),
    .bist_done         (bist_done),
    .bist_refused      (bist_refused),
    .bist_fail_map     (bist_fail_map)
  );

  // Datapath hold: soft reset, or BIST running and settling
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      dp_hold_q <= 1'b0;
    end else begin
      dp_hold_q <= cfg_soft_reset | bist_hold;
    end
  end

  // Unit clock gates, each enable a register set a cycle ahead of use
  logic acc_clk_request;
  logic fuse_acc_clk_request;
  logic fuse_clk_request;
  logic readout_clk_request;
  logic bist_clk_request;
  logic acc_clk_en_q;
  logic fuse_clk_en_q;
  logic readout_clk_en_q;
  logic bist_clk_en_q;
  logic acc_gclk;
  logic fuse_gclk;
  logic readout_gclk;
  logic bist_gclk;

  assign acc_clk_request = pixel_active | fuse_acc_clk_request;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      acc_clk_en_q <= 1'b0;
      fuse_clk_en_q <= 1'b0;
      readout_clk_en_q <= 1'b0;
      bist_clk_en_q <= 1'b0;
    end else begin
      acc_clk_en_q <= acc_clk_request | bist_clk_request;
      fuse_clk_en_q <= fuse_clk_request;
      readout_clk_en_q <= readout_clk_request | fuse_clk_request | bist_clk_request;
      bist_clk_en_q <= bist_clk_request;
    end
  end

  clock_gate u_acc_cg (
    .clk         (clk),
    .enable      (acc_clk_en_q),
    .test_enable (scan_en),
    .gclk        (acc_gclk)
  );

  clock_gate u_fuse_cg (
    .clk         (clk),
    .enable      (fuse_clk_en_q),
    .test_enable (scan_en),
    .gclk        (fuse_gclk)
  );

  clock_gate u_readout_cg (
    .clk         (clk),
    .enable      (readout_clk_en_q),
    .test_enable (scan_en),
    .gclk        (readout_gclk)
  );

  clock_gate u_bist_cg (
    .clk         (clk),
    .enable      (bist_clk_en_q),
    .test_enable (scan_en),
    .gclk        (bist_gclk)
  );

  // Event receiver
  logic       accept;
  logic       rx_valid;
  logic [9:0] rx_code;
  logic [3:0] rx_tag;

  ev_rx u_ev_rx (
    .ev_clk          (ev_clk_int),
    .ev_rst_n        (ev_rst_n),
    .ev_valid        (ev_valid),
    .ev_data         (ev_data),
    .clk             (clk),
    .rst_n           (dp_rst_n),
    .accept          (accept),
    .event_valid     (rx_valid),
    .event_code      (rx_code),
    .event_tag       (rx_tag),
    .drop_idle       (cnt_drop_idle),
    .fifo_overflow   (cnt_fifo_overflow)
  );

  // Sequencer
  logic [3:0]          tag_lookup;
  logic [3:0]          tag_group;
  logic [GROUPS*10-1:0] dither_offset;
  logic                fuse_start;
  logic                buffer_free;
  logic [15:0]         pixel_status;

  shot_seq #(
    .GROUPS (GROUPS)
  ) u_shot_seq (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .rst_n           (dp_rst_n),
    .out_rst_n       (out_rst_n),
    .out_div_clk     (out_div_clk),
    .run             (cfg_run),
    .shots           (cfg_shots),
    .shot_period     (cfg_shot_period),
    .drain           (cfg_drain),
    .dither_max      (cfg_dither_max),
    .bins_per_tick   (cfg_bins_per_tick),
    .sweep_busy      (sweep_busy),
    .buffer_free     (buffer_free),
    .fuse_done       (fuse_done),
    .tag_lookup      (tag_lookup),
    .tag_group       (tag_group),
    .dither_offset   (dither_offset),
    .usable_limit    (usable_limit),
    .accept          (accept),
    .fuse_start      (fuse_start),
    .pixel_number    (pixel_number),
    .pixel_active    (pixel_active),
    .stall           (cnt_stall),
    .flag_overflow   (cnt_fifo_overflow),
    .flag_negative   (cnt_drop_negative),
    .flag_saturate   (cnt_saturate),
    .pixel_status    (pixel_status),
    .shot_start      (shot_start),
    .laser_trig      (laser_trig)
  );

  // Accumulation front end
  logic [GROUPS-1:0] bank_event_valid;
  logic [9:0]        bank_event_bin;

  acc_front #(
    .GROUPS (GROUPS)
  ) u_acc_front (
    .clk              (acc_gclk),
    .rst_n            (dp_rst_n),
    .event_valid      (rx_valid),
    .event_code       (rx_code),
    .event_tag        (rx_tag),
    .tag_lookup       (tag_lookup),
    .tag_group        (tag_group),
    .dither_offset    (dither_offset),
    .bank_event_valid (bank_event_valid),
    .bank_event_bin   (bank_event_bin),
    .accumulated      (cnt_event),
    .drop_negative    (cnt_drop_negative)
  );

  // Fuse pass and clear sweep control
  logic        bank_rd_en;
  logic [8:0]  bank_rd_addr;
  logic        bank_clr_en;
  logic [8:0]  bank_clr_addr;
  logic        sort_in_valid;
  logic [8:0]  sort_in_addr;
  logic        pass_start;
  logic        peak_done;
  logic        fuse_pass_done;

  fuse_ctrl u_fuse_ctrl (
    .clk            (clk),
    .rst_n          (dp_rst_n),
    .fuse_start     (fuse_start),
    .rd_en          (bank_rd_en),
    .rd_addr        (bank_rd_addr),
    .clr_en         (bank_clr_en),
    .clr_addr       (bank_clr_addr),
    .sort_in_valid  (sort_in_valid),
    .sort_in_addr   (sort_in_addr),
    .pass_start     (pass_start),
    .peak_done      (peak_done),
    .fuse_busy      (fuse_busy),
    .sweep_busy     (sweep_busy),
    .fuse_done      (fuse_pass_done),
    .fuse_cycles    (fuse_cycles),
    .acc_clk_request  (fuse_acc_clk_request),
    .fuse_clk_request (fuse_clk_request)
  );

  assign fuse_done = fuse_pass_done;

  // Group banks
  logic [GROUPS*32-1:0] bank_rd_data;
  logic [GROUPS-1:0]    bank_saturate;
  logic                 bist_en;
  logic                 bist_a_men;
  logic                 bist_a_wen;
  logic [8:0]           bist_a_addr;
  logic [31:0]          bist_a_din;
  logic                 bist_b_men;
  logic                 bist_b_ren;
  logic [8:0]           bist_b_addr;

  for (genvar g = 0; g < GROUPS; g++) begin : g_bank
    bank_slice u_bank_slice (
      .clk           (acc_gclk),
      .rst_n         (dp_rst_n),
      .capture_rst_n (core_rst_n),
      .event_valid   (bank_event_valid[g]),
      .event_bin     (bank_event_bin),
      .rd_en         (bank_rd_en),
      .rd_addr       (bank_rd_addr),
      .clr_en        (bank_clr_en),
      .clr_addr      (bank_clr_addr),
      .rd_data       (bank_rd_data[g*32 +: 32]),
      .saturate      (bank_saturate[g]),
      .bist_en       (bist_en),
      .bist_a_men    (bist_a_men),
      .bist_a_wen    (bist_a_wen),
      .bist_a_addr   (bist_a_addr),
      .bist_a_din    (bist_a_din),
      .bist_b_men    (bist_b_men),
      .bist_b_ren    (bist_b_ren),
      .bist_b_addr   (bist_b_addr)
    );
  end

  assign cnt_saturate = |bank_saturate;

  // Rank and separation hold still for a whole pass
  logic [3:0] pass_rank;
  logic [9:0] pass_min_sep;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      pass_rank <= 4'd0;
      pass_min_sep <= 10'd0;
    end else if (fuse_start) begin
      pass_rank <= cfg_rank;
      pass_min_sep <= cfg_min_sep;
    end
  end

  // Sorting networks, even bins on network 0 and odd bins on network 1
  logic [GROUPS*16-1:0] sort_even_in;
  logic [GROUPS*16-1:0] sort_odd_in;
  logic                 sort_out_valid;
  logic [8:0]           sort_out_addr;
  logic [15:0]          sort_even_out;
  logic [15:0]          sort_odd_out;
  logic                 sort_odd_valid_unused;
  logic [8:0]           sort_odd_addr_unused;

  for (genvar g = 0; g < GROUPS; g++) begin : g_split
    assign sort_even_in[g*16 +: 16] = bank_rd_data[g*32 +: 16];
    assign sort_odd_in[g*16 +: 16] = bank_rd_data[g*32 + 16 +: 16];
  end

  sort_net #(
    .GROUPS (GROUPS)
  ) u_sort_even (
    .clk       (fuse_gclk),
    .rst_n     (dp_rst_n),
    .rank      (pass_rank),
    .in_valid  (sort_in_valid),
    .in_addr   (sort_in_addr),
    .in_values (sort_even_in),
    .out_valid (sort_out_valid),
    .out_addr  (sort_out_addr),
    .out_value (sort_even_out)
  );

  sort_net #(
    .GROUPS (GROUPS)
  ) u_sort_odd (
    .clk       (fuse_gclk),
    .rst_n     (dp_rst_n),
    .rank      (pass_rank),
    .in_valid  (sort_in_valid),
    .in_addr   (sort_in_addr),
    .in_values (sort_odd_in),
    .out_valid (sort_odd_valid_unused),
    .out_addr  (sort_odd_addr_unused),
    .out_value (sort_odd_out)
  );

  // Peak engine
  logic [29:0] peak_bins;
  logic [47:0] peak_amplitudes;

  peak_engine u_peak_engine (
    .clk             (fuse_gclk),
    .rst_n           (dp_rst_n),
    .start           (pass_start),
    .in_valid        (sort_out_valid),
    .in_addr         (sort_out_addr),
    .in_word         ({sort_odd_out, sort_even_out}),
    .usable_limit    (usable_limit),
    .min_sep         (pass_min_sep),
    .done            (peak_done),
    .peak_bins       (peak_bins),
    .peak_amplitudes (peak_amplitudes)
  );

  // Readout and fused buffers
  logic [63:0] buffer_rd_data;
  logic        bist_buf_men;
  logic        bist_buf_wen;
  logic        bist_buf_ren;
  logic [8:0]  bist_buf_addr;
  logic [31:0] bist_buf_din;

  readout u_readout (
    .clk             (readout_gclk),
    .rst_n           (dp_rst_n),
    .core_rst_n      (core_rst_n),
    .out_rst_n       (out_rst_n),
    .out_div_clk     (out_div_clk),
    .pass_start      (pass_start),
    .wr_valid        (sort_out_valid),
    .wr_addr         (sort_out_addr),
    .wr_word         ({sort_odd_out, sort_even_out}),
    .pass_done       (fuse_pass_done),
    .pixel_number    (pixel_number),
    .pixel_status    (pixel_status),
    .peak_bins       (peak_bins),
    .peak_amplitudes (peak_amplitudes),
    .buffer_free     (buffer_free),
    .frame_busy      (frame_busy),
    .readout_clk_request (readout_clk_request),
    .out_valid       (out_valid),
    .out_frame       (out_frame),
    .out_data        (out_data),
    .rd_data         (buffer_rd_data),
    .bist_en         (bist_en),
    .bist_men        (bist_buf_men),
    .bist_wen        (bist_buf_wen),
    .bist_ren        (bist_buf_ren),
    .bist_addr       (bist_buf_addr),
    .bist_din        (bist_buf_din)
  );

  // Memory BIST
  mbist #(
    .GROUPS (GROUPS)
  ) u_mbist (
    .clk             (bist_gclk),
    .ctl_clk         (clk),
    .rst_n           (core_rst_n),
    .start           (cmd_bist_start),
    .soft_reset      (cfg_soft_reset),
    .bank_rd_data    (bank_rd_data),
    .buffer_rd_data  (buffer_rd_data),
    .clk_request     (bist_clk_request),
    .hold            (bist_hold),
    .busy            (bist_busy),
    .done            (bist_done),
    .refused         (bist_refused),
    .fail_map        (bist_fail_map),
    .bist_en         (bist_en),
    .a_men           (bist_a_men),
    .a_wen           (bist_a_wen),
    .a_addr          (bist_a_addr),
    .a_din           (bist_a_din),
    .b_men           (bist_b_men),
    .b_ren           (bist_b_ren),
    .b_addr          (bist_b_addr),
    .buf_men         (bist_buf_men),
    .buf_wen         (bist_buf_wen),
    .buf_ren         (bist_buf_ren),
    .buf_addr        (bist_buf_addr),
    .buf_din         (bist_buf_din)
  );

  // Scan chains are stitched in the layout flow
  assign scan_out = 8'b0;

endmodule
