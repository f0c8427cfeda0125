// Release 2.2's core with its root gates closed in idle: a BIST start refused
// while idle, and RUN cleared just after a pixel opens
module idle_gates_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime CORE_HALF = 4.3475;
  localparam realtime EV_HALF = 8.6955;
  localparam realtime SPI_HALF = 20.0;

  localparam logic [6:0] ADDR_INFO = 7'h01;
  localparam logic [6:0] ADDR_CTRL = 7'h02;
  localparam logic [6:0] ADDR_CMD = 7'h03;
  localparam logic [6:0] ADDR_STATUS = 7'h04;
  localparam logic [6:0] ADDR_SHOTS = 7'h08;
  localparam logic [6:0] ADDR_SHOT_PERIOD = 7'h09;
  localparam logic [6:0] ADDR_DRAIN = 7'h0A;
  localparam logic [6:0] ADDR_RANK = 7'h0D;
  localparam logic [6:0] ADDR_EVENTS_LO = 7'h10;
  localparam logic [6:0] ADDR_EVENTS_HI = 7'h11;
  localparam logic [6:0] ADDR_DROP_IDLE = 7'h12;
  localparam logic [6:0] ADDR_DROP_NEG = 7'h13;
  localparam logic [6:0] ADDR_FIFO_OVF = 7'h14;
  localparam logic [6:0] ADDR_STALLS = 7'h15;
  localparam logic [6:0] ADDR_PIXELS = 7'h16;
  localparam logic [6:0] ADDR_FUSE_CYCLES = 7'h17;
  localparam logic [6:0] ADDR_SATURATIONS = 7'h19;

  localparam int STATUS_SWEEP_BUSY = 'h0001;
  localparam int STATUS_BIST_BUSY = 'h0002;
  localparam int STATUS_BIST_DONE = 'h0004;
  localparam int STATUS_BIST_REFUSED = 'h0010;
  localparam int STATUS_PIXEL_ACTIVE = 'h0020;
  localparam int STATUS_FUSE_BUSY = 'h0040;
  localparam int STATUS_FRAME_BUSY = 'h0080;
  localparam int STATUS_DP_IN_RESET = 'h0100;

  localparam int SHOTS = 12;
  localparam int SHOT_PERIOD = 200;
  localparam int DRAIN = 120;

  // Clocks, resets and the core
  logic clk = 1'b0;
  logic ev_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ev_valid = 1'b0;
  logic [23:0] ev_data = 24'd0;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  logic spi_miso;
  logic out_clk;
  logic out_valid;
  logic out_frame;
  logic [15:0] out_data;
  logic shot_start;
  logic laser_trig;
  logic [7:0] scan_out;

  always #(CORE_HALF) clk = ~clk;
  always #(EV_HALF) ev_clk = ~ev_clk;

  shingle_core #(
    .GROUPS (8)
  ) dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .ev_clk     (ev_clk),
    .ev_valid   (ev_valid),
    .ev_data    (ev_data),
    .spi_sclk   (spi_sclk),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .out_clk    (out_clk),
    .out_valid  (out_valid),
    .out_frame  (out_frame),
    .out_data   (out_data),
    .shot_start (shot_start),
    .laser_trig (laser_trig),
    .scan_in    (8'd0),
    .scan_out   (scan_out)
  );

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $error("%0t ns: %s", $realtime, message);
  endfunction

  // Core cycles and shot pulses
  longint cycle = 0;
  int shots_seen = 0;
  logic shot_before = 1'b0;

  always @(posedge clk) cycle++;

  always @(posedge out_clk) begin
    if (shot_start && !shot_before) shots_seen++;
    shot_before <= shot_start;
  end

  // SPI master, mode 0, one 32-edge frame
  task automatic spi_frame(input logic [7:0] command, input logic [15:0] write_data, output logic [15:0] read_data);
    logic [31:0] shift;
    shift = {command, 8'h00, write_data};
    read_data = 16'd0;
    spi_cs_n = 1'b0;
    spi_mosi = shift[31];
    for (int e = 1; e <= 32; e++) begin
      #(SPI_HALF);
      if (e >= 17) read_data = {read_data[14:0], spi_miso};
      spi_sclk = 1'b1;
      #(SPI_HALF);
      spi_sclk = 1'b0;
      if (e < 32) spi_mosi = shift[31 - e];
    end
    #(SPI_HALF);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(2 * SPI_HALF);
  endtask

  task automatic reg_write(logic [6:0] address, logic [15:0] data);
    logic [15:0] ignored;
    spi_frame({1'b0, address}, data, ignored);
  endtask

  task automatic reg_read(logic [6:0] address, output logic [15:0] data);
    spi_frame({1'b1, address}, 16'd0, data);
  endtask

  task automatic expect_register(logic [6:0] address, int value, string what);
    logic [15:0] seen;
    reg_read(address, seen);
    if (seen !== 16'(value)) fail($sformatf("%s: register 0x%02h reads 0x%04h, expected 0x%04h", what, address, seen, value));
  endtask

  task automatic wait_status(int mask, int value, string what, int limit_cycles);
    logic [15:0] status;
    longint limit = cycle + limit_cycles;
    reg_read(ADDR_STATUS, status);
    while ((int'(status) & mask) != value) begin
      if (cycle > limit) begin
        fail($sformatf("%s: STATUS 0x%04h after %0d core cycles", what, status, limit_cycles));
        return;
      end
      reg_read(ADDR_STATUS, status);
    end
  endtask

  // Every new root gate closed for a while, as in idle
  task automatic expect_closed(string what);
    repeat (40) @(posedge clk);
    for (int i = 0; i < 40; i++) begin
      @(posedge clk);
      if (dut.rx_clk_en_q || dut.seq_clk_en_q || dut.regs_clk_en_q)
        fail($sformatf("%s: root enables rx %b, seq %b, regs %b in idle", what, dut.rx_clk_en_q, dut.seq_clk_en_q,
                       dut.regs_clk_en_q));
      if (shot_start || laser_trig) fail($sformatf("%s: shot_start %b, laser_trig %b in idle", what, shot_start, laser_trig));
    end
  endtask

  // One transfer with two codes of the given tag on the event bus
  task automatic send_transfer(int tag, int code0, int code1);
    @(negedge ev_clk);
    ev_valid = 1'b1;
    ev_data = {4'(tag), 10'(code1), 10'(code0)};
    @(negedge ev_clk);
    ev_valid = 1'b0;
    ev_data = 24'd0;
  endtask

  // Start-up, register map of the revision, and the idle state
  // rst_n falls after time 0, so that every asynchronous clear sees an edge
  task automatic start_up();
    #(3 * CORE_HALF);
    rst_n = 1'b0;
    #(20 * CORE_HALF);
    rst_n = 1'b1;
    expect_register(ADDR_INFO, 'h0308, "INFO");
    reg_write(ADDR_RANK, 15);
    expect_register(ADDR_RANK, 3, "RANK after a write of 15");
    wait_status(STATUS_SWEEP_BUSY, 0, "clear sweep after reset", 2000);
    expect_closed("after the clear sweep");
  endtask

  // BIST start written while idle with SOFT_RESET at 0
  task automatic refused_in_idle();
    logic [15:0] status;
    reg_write(ADDR_CMD, 16'h0001);
    reg_read(ADDR_STATUS, status);
    if ((status & STATUS_BIST_REFUSED) == 0) fail($sformatf("BIST start in idle not refused, STATUS 0x%04h", status));
    if ((status & (STATUS_BIST_BUSY | STATUS_BIST_DONE | STATUS_DP_IN_RESET)) != 0)
      fail($sformatf("refused BIST start in idle changed STATUS to 0x%04h", status));
    expect_closed("after the refused start");
    reg_read(ADDR_STATUS, status);
    if ((status & STATUS_BIST_REFUSED) == 0) fail($sformatf("BIST_REFUSED lost in idle, STATUS 0x%04h", status));
  endtask

  // RUN cleared shortly after a pixel opens: the pixel ends whole, with its pass
  task automatic run_cleared_in_pixel();
    logic [15:0] value;
    int idle_drops = 0;
    int events = 0;
    longint opened;
    longint cleared;
    longint limit;

    reg_write(ADDR_SHOTS, SHOTS);
    reg_write(ADDR_SHOT_PERIOD, SHOT_PERIOD);
    reg_write(ADDR_DRAIN, DRAIN);

    // Transfers while idle are dropped
    for (int i = 0; i < 3; i++) begin
      send_transfer(0, 300 + i, 400 + i);
      idle_drops += 2;
      repeat (20) @(posedge clk);
    end
    expect_closed("after idle transfers");

    reg_write(ADDR_CTRL, 16'h0002);
    limit = cycle + 100;
    while (!dut.pixel_active) begin
      if (cycle > limit) begin
        fail("no pixel within 100 core cycles of the RUN write");
        break;
      end
      @(posedge clk);
    end
    opened = cycle;
    reg_write(ADDR_CTRL, 16'h0000);
    cleared = cycle;
    if (shots_seen >= SHOTS) fail("bench: RUN cleared after the last shot");
    if (!dut.pixel_active) fail("pixel ended as RUN was cleared");

    // Transfers well inside the acceptance window
    while (shots_seen < 2) begin
      if (cycle > opened + 3 * SHOT_PERIOD) begin
        fail($sformatf("%0d shots %0d core cycles after the pixel opened", shots_seen, cycle - opened));
        break;
      end
      @(posedge clk);
    end
    for (int i = 0; i < 10; i++) begin
      send_transfer(1, 200 + 7 * i, 600 + 5 * i);
      events += 2;
      repeat (6) @(posedge clk);
    end

    wait_status(STATUS_PIXEL_ACTIVE | STATUS_FUSE_BUSY | STATUS_FRAME_BUSY, 0, "pixel with RUN cleared",
                SHOTS * SHOT_PERIOD + DRAIN + 6000);
    if (shots_seen != SHOTS) fail($sformatf("%0d shots seen in the pixel, SHOTS is %0d", shots_seen, SHOTS));
    expect_closed("after the pixel");

    reg_read(ADDR_FUSE_CYCLES, value);
    if (value < 513 || value > 522) fail($sformatf("FUSE_CYCLES %0d, outside 513 to 522", value));
    expect_register(ADDR_EVENTS_LO, events, "EVENTS");
    expect_register(ADDR_EVENTS_HI, 0, "EVENTS_HI");
    expect_register(ADDR_DROP_IDLE, idle_drops, "DROP_IDLE");
    expect_register(ADDR_DROP_NEG, 0, "DROP_NEG");
    expect_register(ADDR_FIFO_OVF, 0, "FIFO_OVF");
    expect_register(ADDR_STALLS, 0, "STALLS");
    expect_register(ADDR_PIXELS, 1, "PIXELS");
    expect_register(ADDR_SATURATIONS, 0, "SATURATIONS");
    $display("pixel opened at cycle %0d, RUN cleared at cycle %0d, %0d shots", opened, cleared, shots_seen);
  endtask

  initial begin
    fork
      begin
        #(400us);
        fail("watchdog");
        $finish;
      end
    join_none
    start_up();
    refused_in_idle();
    run_cleared_in_pixel();
    expect_closed("at the end");
    if (errors == 0) $display("idle_gates_tb PASS");
    else $fatal(1, "idle_gates_tb FAIL: %0d errors", errors);
    $finish;
  end

endmodule
