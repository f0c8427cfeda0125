// Activity of the chip netlist for power: idle between pixels, or a fuse pass
// with the output bus streaming
`timescale 1ns/1ps

module power_tb;

  // Whole rounds of shots, one shot per group in each
  localparam int GROUPS = 10;
  localparam int ROUNDS = 1;
  localparam int SHOTS = ROUNDS * GROUPS;
  localparam int SHOT_PERIOD = 104;
  localparam int DRAIN = 96;
  localparam int IDLE_WINDOW_CYCLES = 2048;
  localparam int FUSE_WINDOW_CYCLES = 480;
  localparam int FUSE_DELAY_CYCLES = 16;
  localparam int WINDOW_PIXEL = 2;
  localparam real EVENT_DATA_DELAY = 3.0;

  localparam int REG_ID = 'h00;
  localparam int REG_CTRL = 'h02;
  localparam int REG_STATUS = 'h04;
  localparam int REG_SHOTS = 'h08;
  localparam int REG_SHOT_PERIOD = 'h09;
  localparam int REG_DRAIN = 'h0A;
  localparam int REG_PIXELS = 'h16;

  localparam int CTRL_RUN = 'h0002;
  localparam int STATUS_SWEEP_BUSY = 'h0001;
  localparam int STATUS_DP_IN_RESET = 'h0100;

  // Pins
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic ev_clk = 1'b0;
  logic ev_valid = 1'b0;
  logic [23:0] ev_data = '0;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  wire spi_miso;
  wire out_clk;
  wire out_valid;
  wire out_frame;
  wire [15:0] out_data;
  wire shot_start;
  wire laser_trig;

  shingle dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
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
    .laser_trig (laser_trig)
  );

  // Clocks
  real core_period = 8.695;
  real event_period = 17.391;
  real spi_period = 40.0;
  longint cycle = 0;

  initial begin
    forever begin
      #(core_period / 2.0) clk = 1'b1;
      #(core_period / 2.0) clk = 1'b0;
    end
  end

  initial begin
    #3.1;
    forever begin
      #(event_period / 2.0) ev_clk = 1'b1;
      #(event_period / 2.0) ev_clk = 1'b0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // Reporting
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $error("at %0.3f ns: %s", $realtime, message);
  endfunction

  task automatic finish_run();
    if (errors == 0) $display("POWER BENCH PASS");
    else $display("POWER BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  `include "spi_master.svh"

  // Sensor side: the shot count gives the tag of every event
  int shots_seen = 0;
  int current_tag = 0;
  longint last_shot_cycle = 0;
  bit shot_previous = 1'b0;

  always @(posedge out_clk) begin
    if (shot_start === 1'b1 && !shot_previous) begin
      current_tag = shots_seen % 16;
      shots_seen++;
      last_shot_cycle = cycle;
    end
    shot_previous = (shot_start === 1'b1);
  end

  // West bus at full rate: two hit codes in every transfer
  bit events_on = 1'b0;

  always @(posedge ev_clk) begin
    #(EVENT_DATA_DELAY);
    if (events_on) begin
      ev_valid = 1'b1;
      ev_data = {4'(current_tag), 10'($urandom_range(1022)), 10'($urandom_range(1022))};
    end else begin
      ev_valid = 1'b0;
    end
  end

  // Activity of every cell pin, from the start of the window to the end of
  // the run
  string vcd_file = "power.vcd";
  real window_start = 0.0;

  task automatic record(int cycles);
    window_start = $realtime;
    $dumpfile(vcd_file);
    $dumpvars(2, dut);
    repeat (cycles) @(posedge clk);
    $display("FIGURE window_ns %0.3f %0.3f", window_start, $realtime);
  endtask

  // Reset, then wait for the clear sweep with the register interface
  task automatic start_up();
    int status;
    #200;
    rst_n = 1'b1;
    repeat (8) @(posedge clk);
    expect_register(REG_ID, 'h5348, "ID");
    reg_read(REG_STATUS, status);
    while ((status & (STATUS_SWEEP_BUSY | STATUS_DP_IN_RESET)) != 0) begin
      if (cycle > 4096) begin
        fail($sformatf("clear sweep not over after %0d core cycles, STATUS 0x%04h", cycle, status));
        finish_run();
      end
      reg_read(REG_STATUS, status);
    end
  endtask

  // Idle between pixels: clocks running, RUN low, no events, no SPI traffic
  task automatic run_idle();
    repeat (256) @(posedge clk);
    record(IDLE_WINDOW_CYCLES);
    if (shots_seen != 0) fail($sformatf("%0d shots while RUN was low", shots_seen));
    if (out_frame !== 1'b0 || out_valid !== 1'b0) fail("output bus active in idle");
  endtask

  // Pixels back to back with events at full rate. The window is a fuse pass
  // of a pixel that waited for a free buffer, so the frame before it streams
  // through the whole pass.
  task automatic run_full_load();
    int pixels;
    longint fuse_begin;
    reg_write(REG_SHOTS, SHOTS);
    reg_write(REG_SHOT_PERIOD, SHOT_PERIOD);
    reg_write(REG_DRAIN, DRAIN);
    events_on = 1'b1;
    reg_write(REG_CTRL, CTRL_RUN);
    wait (shots_seen == WINDOW_PIXEL * SHOTS + 1);
    reg_read(REG_PIXELS, pixels);
    if (pixels != WINDOW_PIXEL) fail($sformatf("PIXELS reads %0d in pixel %0d", pixels, WINDOW_PIXEL));
    wait (shots_seen == (WINDOW_PIXEL + 1) * SHOTS);
    fuse_begin = last_shot_cycle + DRAIN + FUSE_DELAY_CYCLES;
    while (cycle < fuse_begin) @(posedge clk);
    fork
      record(FUSE_WINDOW_CYCLES);
      begin
        repeat (FUSE_WINDOW_CYCLES) begin
          @(negedge clk);
          if (out_valid !== 1'b1 || out_frame !== 1'b1) begin
            fail("output bus not streaming through the fuse window");
            break;
          end
        end
      end
    join
  endtask

  initial begin
    string mode;
    mode = "full";
    void'($value$plusargs("mode=%s", mode));
    void'($value$plusargs("vcd=%s", vcd_file));
    fork
      begin
        #2000000;
        fail("watchdog: no verdict");
        finish_run();
      end
    join_none
    start_up();
    case (mode)
      "idle": run_idle();
      "full": run_full_load();
      default: fail({"no mode named ", mode});
    endcase
    finish_run();
  end

endmodule
