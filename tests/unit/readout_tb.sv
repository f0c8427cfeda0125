// Unit testbench of the fused buffers and the output bus
module readout_tb;
  timeunit 1ns;
  timeprecision 1ps;

  logic        clk = 1'b0;
  logic        out_div_same_edge = 1'b0;
  logic        out_div_flop = 1'b0;
  bit          divider_flop = 1'b0;
  logic        out_div_clk;
  logic        core_rst_n = 1'b0;
  logic        soft_rst_n = 1'b1;
  logic        rst_n;
  logic        fuse_request = 1'b0;
  logic        bist_request = 1'b0;
  logic        clk_enable;
  logic        gclk;
  logic        pass_start = 1'b0;
  logic        wr_valid = 1'b0;
  logic [8:0]  wr_addr = 9'd0;
  logic [31:0] wr_word = 32'd0;
  logic        pass_done = 1'b0;
  logic [15:0] pixel_number = 16'd0;
  logic [15:0] pixel_status = 16'd0;
  logic [29:0] peak_bins = 30'd0;
  logic [47:0] peak_amplitudes = 48'd0;
  logic        buffer_free;
  logic        frame_busy;
  logic        readout_clk_request;
  logic        out_valid;
  logic        out_frame;
  logic [15:0] out_data;
  logic [63:0] rd_data;
  logic        bist_en = 1'b0;
  logic        bist_men = 1'b0;
  logic        bist_wen = 1'b0;
  logic        bist_ren = 1'b0;
  logic [8:0]  bist_addr = 9'd0;
  logic [31:0] bist_din = 32'd0;

  initial begin
    forever begin
      clk = 1'b1;
      out_div_same_edge = ~out_div_same_edge;
      #4.347;
      clk = 1'b0;
      #4.348;
    end
  end

  always @(posedge clk) begin
    out_div_flop <= ~out_div_flop;
  end

  assign out_div_clk = divider_flop ? out_div_flop : out_div_same_edge;
  assign rst_n = core_rst_n & soft_rst_n;

  // Unit clock gate as the core builds it, enable registered a cycle ahead
  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      clk_enable <= 1'b0;
    end else begin
      clk_enable <= readout_clk_request | fuse_request | bist_request;
    end
  end

  clock_gate u_gate (
    .clk         (clk),
    .enable      (clk_enable),
    .test_enable (1'b0),
    .gclk        (gclk)
  );

  readout dut (
    .clk                 (gclk),
    .rst_n               (rst_n),
    .core_rst_n          (core_rst_n),
    .out_rst_n           (core_rst_n),
    .out_div_clk         (out_div_clk),
    .pass_start          (pass_start),
    .wr_valid            (wr_valid),
    .wr_addr             (wr_addr),
    .wr_word             (wr_word),
    .pass_done           (pass_done),
    .pixel_number        (pixel_number),
    .pixel_status        (pixel_status),
    .peak_bins           (peak_bins),
    .peak_amplitudes     (peak_amplitudes),
    .buffer_free         (buffer_free),
    .frame_busy          (frame_busy),
    .readout_clk_request (readout_clk_request),
    .out_valid           (out_valid),
    .out_frame           (out_frame),
    .out_data            (out_data),
    .rd_data             (rd_data),
    .bist_en             (bist_en),
    .bist_men            (bist_men),
    .bist_wen            (bist_wen),
    .bist_ren            (bist_ren),
    .bist_addr           (bist_addr),
    .bist_din            (bist_din)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 30) begin
      $display("ERROR at %0t: %s", $realtime, message);
    end
  endtask

  // Expected frames in pass order, 1032 words each
  typedef logic [15:0] frame_t [1032];
  frame_t expected [$];
  int     frames_checked = 0;
  int     frames_aborted = 0;

  // Output bus monitor at the receiver's sampling edge
  logic [15:0] words [1032];
  int          word_count = 0;
  bit          in_frame = 1'b0;
  bit          aborted = 1'b0;
  bit          seen_frame = 1'b0;
  int          idle_count = 0;
  int          shortest_gap = 1000000;

  always @(posedge out_div_clk) begin
    if (out_valid != out_frame) begin
      fail("out_valid differs from out_frame");
    end
    if (out_frame) begin
      if (!in_frame) begin
        in_frame = 1'b1;
        word_count = 0;
        if (seen_frame && idle_count < shortest_gap) begin
          shortest_gap = idle_count;
        end
      end
      if (word_count < 1032) begin
        words[word_count] = out_data;
      end
      word_count++;
    end else begin
      if (in_frame) begin
        in_frame = 1'b0;
        seen_frame = 1'b1;
        idle_count = 0;
        if (aborted) begin
          frames_aborted++;
        end else if (word_count != 1032) begin
          fail($sformatf("frame of %0d words", word_count));
        end else if (expected.size() == 0) begin
          fail("frame with none expected");
        end else begin
          for (int w = 0; w < 1032; w++) begin
            if (words[w] !== expected[0][w]) begin
              fail($sformatf("frame word %0d is %h, expected %h", w, words[w], expected[0][w]));
              break;
            end
          end
          void'(expected.pop_front());
          frames_checked++;
        end
        aborted = 1'b0;
      end
      idle_count++;
    end
  end

  // The pad registers change only at out_div_clk rises, the soft reset included, and hold zeros from the first rise in
  // the datapath reset on. Only the chip reset clears them at once.
  logic [17:0] pads_launched = '0;
  bit          pads_cleared = 1'b0;

  always @(posedge out_div_clk) begin
    pads_cleared = !rst_n;
    #0.1;
    pads_launched = {out_valid, out_frame, out_data};
  end

  always @(negedge clk) begin
    if (core_rst_n && {out_valid, out_frame, out_data} !== pads_launched) begin
      fail($sformatf("pad registers changed to %h between out_div_clk rises", {out_valid, out_frame, out_data}));
      pads_launched = {out_valid, out_frame, out_data};
    end
  end

  // Buffer accounting: a pass claims a buffer, the end of its frame frees it
  int     claimed = 0;
  logic   previous_pass_start = 1'b0;
  logic   previous_frame_busy = 1'b0;
  longint cycle = 0;
  longint busy_cycles = 0;
  longint busy_rise = 0;
  longint done_seen = 0;

  always @(negedge clk) begin
    cycle++;
    if (!rst_n) begin
      claimed = 0;
      busy_cycles = 0;
      if (buffer_free !== 1'b1 || frame_busy !== 1'b0) begin
        fail("buffer and frame state not reset");
      end
      if ((pads_cleared || !core_rst_n) && {out_valid, out_frame, out_data} !== '0) begin
        fail("pad registers not 0 from the first out_div_clk rise in reset");
      end
    end else begin
      if (previous_pass_start) begin
        claimed++;
      end
      if (frame_busy) begin
        busy_cycles++;
      end
      if (frame_busy && !previous_frame_busy) begin
        busy_rise = cycle;
      end
      if (!frame_busy && previous_frame_busy) begin
        claimed--;
        if (busy_cycles != 2066) begin
          fail($sformatf("frame_busy high for %0d cycles", busy_cycles));
        end
        busy_cycles = 0;
      end
      if (buffer_free !== (claimed < 2)) begin
        fail($sformatf("buffer_free %0b with %0d buffers claimed", buffer_free, claimed));
      end
    end
    previous_pass_start = pass_start;
    previous_frame_busy = frame_busy;
  end

  task automatic settle(input int cycles);
    repeat (cycles) @(posedge clk);
    #1;
  endtask

  // One fuse pass as the fuse sequencer drives it. The pass end can be held
  // to a chosen cycle, to meet the end of the frame being sent.
  int pass_count = 0;

  task automatic fuse_pass(input bit shuffled, input longint done_cycle);
    frame_t      frame;
    logic [31:0] memory [512];
    int          order [512];
    int          swap;
    int          other;
    logic [15:0] header_status;
    logic [29:0] header_bins;
    logic [47:0] header_amplitudes;
    wait (buffer_free === 1'b1);
    @(posedge clk);
    #1;
    fuse_request = 1'b1;
    settle(2);
    pass_start = 1'b1;
    settle(1);
    pass_start = 1'b0;
    settle(4);
    for (int a = 0; a < 512; a++) begin
      memory[a] = $urandom;
      order[a] = a;
    end
    if (shuffled) begin
      for (int a = 511; a > 0; a--) begin
        swap = $urandom_range(a);
        other = order[a];
        order[a] = order[swap];
        order[swap] = other;
      end
    end
    for (int i = 0; i < 512; i++) begin
      wr_valid = 1'b1;
      wr_addr = 9'(order[i]);
      wr_word = memory[order[i]];
      settle(1);
    end
    wr_valid = 1'b0;
    wr_word = 32'($urandom);
    settle(6);
    while (cycle < done_cycle - 1) begin
      settle(1);
    end
    header_status = 16'($urandom_range(15));
    header_bins = 30'($urandom);
    header_amplitudes = {16'($urandom), 16'($urandom), 16'($urandom)};
    pixel_number = 16'(pass_count);
    pixel_status = header_status;
    peak_bins = header_bins;
    peak_amplitudes = header_amplitudes;
    done_seen = cycle + 1;
    pass_done = 1'b1;
    settle(1);
    pass_done = 1'b0;
    pixel_number = 16'($urandom);
    pixel_status = 16'($urandom_range(15));
    peak_bins = 30'($urandom);
    peak_amplitudes = {16'($urandom), 16'($urandom), 16'($urandom)};
    settle(3);
    fuse_request = 1'b0;

    frame[0] = 16'(pass_count);
    frame[1] = 16'(header_status);
    frame[2] = {6'd0, header_bins[9:0]};
    frame[3] = header_amplitudes[15:0];
    frame[4] = {6'd0, header_bins[19:10]};
    frame[5] = header_amplitudes[31:16];
    frame[6] = {6'd0, header_bins[29:20]};
    frame[7] = header_amplitudes[47:32];
    for (int b = 0; b < 1024; b++) begin
      frame[8 + b] = (b % 2 == 0) ? memory[b / 2][15:0] : memory[b / 2][31:16];
    end
    expected.push_back(frame);
    pass_count++;
  endtask

  task automatic wait_idle();
    int guard;
    guard = 0;
    while (expected.size() != 0 || in_frame || frame_busy) begin
      @(posedge clk);
      guard++;
      if (guard > 20000) begin
        fail("frames stopped");
        expected.delete();
        return;
      end
    end
    settle(10);
  endtask

  longint done_target;

  task automatic run_all();
    // Two passes back to back fill both buffers; the third waits for the
    // first frame to end and lands in buffer 0 again
    fork
      begin
        fuse_pass(1'b0, 0);
        fuse_pass(1'b1, 0);
        if (buffer_free !== 1'b0) begin
          fail("buffer_free high with both buffers full");
        end
        fuse_pass(1'b1, 0);
        fuse_pass(1'b0, 0);
        fuse_pass(1'b1, 0);
      end
    join
    wait_idle();
    if (readout_clk_request !== 1'b0) begin
      fail("clock request high while idle");
    end

    // Pass end against the end of the frame being sent, from 3 cycles
    // before to 3 cycles after
    for (int offset = -3; offset <= 3; offset++) begin
      fuse_pass(1'b0, 0);
      done_target = busy_rise + 2065 + offset;
      fuse_pass(1'b1, done_target);
      if (done_seen != done_target) begin
        fail("pass end missed its cycle");
      end
      wait_idle();
    end

    // Single frames with the clock stopping between them
    repeat (3) begin
      fuse_pass(1'b1, 0);
      wait_idle();
      settle($urandom_range(40));
    end

    // Soft reset in mid frame
    fuse_pass(1'b1, 0);
    fuse_pass(1'b1, 0);
    @(posedge frame_busy);
    settle($urandom_range(1500, 20));
    soft_rst_n = 1'b0;
    aborted = in_frame;
    expected.delete();
    @(posedge out_div_clk);
    #0.1;
    if (out_frame !== 1'b0 || out_valid !== 1'b0) begin
      fail("frame not aborted by the soft reset");
    end
    settle(3);
    soft_rst_n = 1'b1;
    settle(1);
    fuse_pass(1'b0, 0);
    wait_idle();
  endtask

  initial begin
    divider_flop = 1'b0;
    settle(4);
    core_rst_n = 1'b1;
    settle(4);
    if (readout_clk_request !== 1'b0 || buffer_free !== 1'b1) begin
      fail("not idle after reset");
    end
    run_all();
    $display("same-edge output clock: %0d frames checked, %0d aborted", frames_checked, frames_aborted);

    core_rst_n = 1'b0;
    settle(2);
    divider_flop = 1'b1;
    settle(2);
    core_rst_n = 1'b1;
    settle(4);
    run_all();
    $display("divider-flop output clock: %0d frames checked, %0d aborted, shortest gap %0d periods", frames_checked, frames_aborted, shortest_gap);
    if (shortest_gap != 2) begin
      fail($sformatf("shortest gap between frames %0d periods, expected 2", shortest_gap));
    end
    if (frames_aborted != 2) begin
      fail("soft reset aborted no frame");
    end

    // BIST through both buffers while the datapath is held in reset
    soft_rst_n = 1'b0;
    bist_request = 1'b1;
    settle(3);
    bist_en = 1'b1;
    settle(2);
    for (int a = 0; a < 512; a++) begin
      bist_men = 1'b1;
      bist_wen = 1'b1;
      bist_addr = 9'(a);
      bist_din = {7'(a), 16'hc3a5, 9'(a)} ^ 32'h5555_aaaa;
      settle(1);
    end
    bist_wen = 1'b0;
    // Read data sits in the pin registers two cycles after the read
    for (int a = 0; a < 513; a++) begin
      bist_ren = (a < 512);
      bist_men = (a < 512);
      bist_addr = 9'(a);
      settle(1);
      if (a >= 1) begin
        if (rd_data[31:0] !== ({7'(a - 1), 16'hc3a5, 9'(a - 1)} ^ 32'h5555_aaaa) || rd_data[63:32] !== rd_data[31:0]) begin
          fail($sformatf("BIST read of word %0d gave %h", a - 1, rd_data));
        end
      end
    end
    bist_men = 1'b0;
    bist_ren = 1'b0;
    settle(2);
    bist_en = 1'b0;
    settle(2);
    bist_request = 1'b0;
    soft_rst_n = 1'b1;
    settle(2);
    fuse_pass(1'b1, 0);
    wait_idle();
    $display("after BIST: %0d frames checked", frames_checked);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "readout bench failed");
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("BENCH FAIL: timeout");
    $fatal(1, "timeout");
  end

endmodule
