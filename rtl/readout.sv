// Fused buffers and the output bus. Each fuse pass claims a free buffer,
// writes its 512 words and leaves it full with its own header; full buffers
// are sent in pass order as frames of 8 header words and 1024 bins. The frame
// runs on the core clock at one output word every two cycles, so each word is
// held across exactly one edge of the output clock, which loads the pad
// registers. A buffer word is read every four cycles and registered at the
// macro pins before it is used.
module readout (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        out_rst_n,
  input  logic        out_div_clk,
  input  logic        pass_start,
  input  logic        wr_valid,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_word,
  input  logic        pass_done,
  input  logic [15:0] pixel_number,
  input  logic [15:0] pixel_status,
  input  logic [29:0] peak_bins,
  input  logic [47:0] peak_amplitudes,
  output logic        buffer_free,
  output logic        frame_busy,
  output logic        readout_clk_request,
  output logic        out_valid,
  output logic        out_frame,
  output logic [15:0] out_data,
  output logic [63:0] rd_data,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [31:0] bist_din
);

  typedef enum logic [1:0] {
    FREE,
    FILLING,
    FULL
  } buffer_state_t;

  typedef enum logic [1:0] {
    IDLE,
    STREAM,
    GAP
  } frame_state_t;

  // Frame timing in core cycles from the start of a frame. Word w is loaded
  // into the frame register at the end of cycle 2w+1; buffer word a is
  // addressed from cycle 14+4a and sits in the pin register from 16+4a to
  // 19+4a, which covers the loads of bins 2a and 2a+1.
  localparam logic [11:0] FIRST_READ = 12'd13;
  localparam logic [11:0] LAST_READ  = 12'd2057;
  localparam logic [11:0] LAST_CYCLE = 12'd2065;

  buffer_state_t buffer_state [2];
  frame_state_t  frame_state;
  logic          stream_buffer;
  logic [11:0]   frame_cycle;
  logic [8:0]    read_addr;

  logic          full_any;
  logic          next_buffer;
  logic          read_now;
  logic          frame_end;
  logic [10:0]   word_index;

  assign full_any = (buffer_state[0] == FULL) | (buffer_state[1] == FULL);
  assign next_buffer = (buffer_state[0] != FULL);
  assign read_now = (frame_state == STREAM) & (frame_cycle >= FIRST_READ) & (frame_cycle <= LAST_READ) & (frame_cycle[1:0] == 2'b01);
  assign frame_end = (frame_state == STREAM) & (frame_cycle == LAST_CYCLE);
  assign word_index = frame_cycle[11:1];

  assign buffer_free = (buffer_state[0] == FREE) | (buffer_state[1] == FREE);
  assign frame_busy = (frame_state == STREAM);
  assign readout_clk_request = full_any | (frame_state != IDLE);

  // Buffer states. A full buffer starts its frame at once unless the other
  // one is being sent, so at most one full buffer waits and frames leave in
  // pass order.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_state[0] <= FREE;
      buffer_state[1] <= FREE;
    end else begin
      if (frame_end) begin
        buffer_state[stream_buffer] <= FREE;
      end
      if (pass_start) begin
        if (buffer_state[0] == FREE) begin
          buffer_state[0] <= FILLING;
        end else if (buffer_state[1] == FREE) begin
          buffer_state[1] <= FILLING;
        end
      end
      if (pass_done) begin
        for (int b = 0; b < 2; b++) begin
          if (buffer_state[b] == FILLING) begin
            buffer_state[b] <= FULL;
          end
        end
      end
    end
  end

  // Header sets, one per buffer
  logic [15:0] header_number [2];
  logic [3:0]  header_status [2];
  logic [29:0] header_bins [2];
  logic [47:0] header_amplitudes [2];
  logic        status_unused;

  // Only the low four status bits are defined
  assign status_unused = |pixel_status[15:4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 2; b++) begin
        header_number[b] <= 16'd0;
        header_status[b] <= 4'd0;
        header_bins[b] <= 30'd0;
        header_amplitudes[b] <= 48'd0;
      end
    end else if (pass_done) begin
      for (int b = 0; b < 2; b++) begin
        if (buffer_state[b] == FILLING) begin
          header_number[b] <= pixel_number;
          header_status[b] <= pixel_status[3:0];
          header_bins[b] <= peak_bins;
          header_amplitudes[b] <= peak_amplitudes;
        end
      end
    end
  end

  // Frame sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_state <= IDLE;
      stream_buffer <= 1'b0;
      frame_cycle <= 12'd0;
      read_addr <= 9'd0;
    end else begin
      case (frame_state)
        IDLE: begin
          if (full_any) begin
            frame_state <= STREAM;
            stream_buffer <= next_buffer;
            frame_cycle <= 12'd0;
            read_addr <= 9'd0;
          end
        end
        STREAM: begin
          frame_cycle <= frame_cycle + 12'd1;
          if (read_now) begin
            read_addr <= read_addr + 9'd1;
          end
          if (frame_end) begin
            frame_state <= GAP;
          end
        end
        default: begin
          frame_state <= IDLE;
        end
      endcase
    end
  end

  // Macro controls, registered
  logic        mem_write [2];
  logic        mem_read [2];
  logic [8:0]  mem_addr [2];
  logic [31:0] mem_din;
  logic [31:0] mem_dout [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_din <= 32'd0;
      for (int b = 0; b < 2; b++) begin
        mem_write[b] <= 1'b0;
        mem_read[b] <= 1'b0;
        mem_addr[b] <= 9'd0;
      end
    end else begin
      if (wr_valid) begin
        mem_din <= wr_word;
      end
      for (int b = 0; b < 2; b++) begin
        mem_write[b] <= wr_valid & (buffer_state[b] == FILLING);
        mem_read[b] <= read_now & (stream_buffer == 1'(b));
        if (wr_valid & (buffer_state[b] == FILLING)) begin
          mem_addr[b] <= wr_addr;
        end else if (read_now & (stream_buffer == 1'(b))) begin
          mem_addr[b] <= read_addr;
        end
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    sram_1p_512x32 u_buffer (
      .clk       (clk),
      .men       (mem_write[b] | mem_read[b]),
      .wen       (mem_write[b]),
      .ren       (mem_read[b]),
      .addr      (mem_addr[b]),
      .din       (mem_din),
      .dout      (mem_dout[b]),
      .bist_en   (bist_en),
      .bist_men  (bist_men),
      .bist_wen  (bist_wen),
      .bist_ren  (bist_ren),
      .bist_addr (bist_addr),
      .bist_din  (bist_din)
    );
  end

  // Pin registers. They also return BIST reads, which run while the
  // datapath is held in reset, so only the pad reset clears them. They are
  // plain vectors, so that they keep their own names where the RTL is read
  // flat.
  logic [1:0]  capture_load;
  logic [63:0] capture;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      capture_load <= 2'b00;
      capture <= 64'd0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        capture_load[b] <= mem_read[b] | (bist_en & bist_men & bist_ren);
        if (capture_load[b]) begin
          capture[b*32 +: 32] <= mem_dout[b];
        end
      end
    end
  end

  assign rd_data = capture;

  // Frame word
  logic [15:0] header_word;
  logic [31:0] bin_pair;
  logic [15:0] frame_word;

  always_comb begin
    case (word_index[2:0])
      3'd0: header_word = header_number[stream_buffer];
      3'd1: header_word = {12'd0, header_status[stream_buffer]};
      3'd2: header_word = {6'd0, header_bins[stream_buffer][9:0]};
      3'd3: header_word = header_amplitudes[stream_buffer][15:0];
      3'd4: header_word = {6'd0, header_bins[stream_buffer][19:10]};
      3'd5: header_word = header_amplitudes[stream_buffer][31:16];
      3'd6: header_word = {6'd0, header_bins[stream_buffer][29:20]};
      default: header_word = header_amplitudes[stream_buffer][47:32];
    endcase
  end

  assign bin_pair = stream_buffer ? capture[63:32] : capture[31:0];
  assign frame_word = (word_index < 11'd8) ? header_word : (word_index[0] ? bin_pair[31:16] : bin_pair[15:0]);

  logic        stage_frame;
  logic [15:0] stage_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_frame <= 1'b0;
      stage_data <= 16'd0;
    end else if ((frame_state == STREAM) & frame_cycle[0]) begin
      stage_frame <= ~frame_end;
      stage_data <= frame_end ? 16'd0 : frame_word;
    end
  end

  // Pad registers on the output clock, clocked from the start of a frame
  // until out_valid has fallen. The stage registers hold zero outside a
  // frame, so nothing is lost behind a closed gate. Where the output clock
  // comes from a divider register, a simulation may take this core clock
  // enable from before or after the core edge that changes it. It changes
  // only at a frame start and at the end of the gap, where the pad registers
  // hold either way. The test enable is tied low here, and the layout flow's
  // scan step connects it.
  //
  // The datapath reset does not reach the pad registers. When it clears the
  // stage registers, out_valid keeps the gate open and the pad registers load
  // the zeros at the next output clock edge, so the bus changes only at
  // out_clk edges. Their own reset acts only while out_clk is stopped.
  logic pad_open;
  logic pad_clk;

  assign pad_open = (frame_state != IDLE) | out_valid;

  clock_gate u_pad_cg (
    .clk         (out_div_clk),
    .enable      (pad_open),
    .test_enable (1'b0),
    .gclk        (pad_clk)
  );

  always_ff @(posedge pad_clk or negedge out_rst_n) begin
    if (!out_rst_n) begin
      out_valid <= 1'b0;
      out_frame <= 1'b0;
      out_data <= 16'd0;
    end else begin
      out_valid <= stage_frame;
      out_frame <= stage_frame;
      out_data <= stage_data;
    end
  end

endmodule
