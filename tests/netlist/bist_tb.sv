// Memory BIST of every macro on the chip netlist, started and read over SPI
`timescale 1ns/1ps

module bist_tb;

  localparam int GROUPS = 10;
  localparam int MACROS = GROUPS + 2;
  localparam int WORDS = 512;
  localparam int BIST_CYCLES_MAX = 16384;
  localparam int SWEEP_CYCLES_MAX = 2048;

  localparam int REG_ID = 'h00;
  localparam int REG_INFO = 'h01;
  localparam int REG_CTRL = 'h02;
  localparam int REG_CMD = 'h03;
  localparam int REG_STATUS = 'h04;
  localparam int REG_FAIL_MAP = 'h05;

  localparam int CTRL_SOFT_RESET = 'h0001;
  localparam int CMD_BIST_START = 'h0001;
  localparam int STATUS_SWEEP_BUSY = 'h0001;
  localparam int STATUS_BIST_BUSY = 'h0002;
  localparam int STATUS_BIST_DONE = 'h0004;
  localparam int STATUS_BIST_FAIL = 'h0008;
  localparam int STATUS_BIST_REFUSED = 'h0010;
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
    if (errors == 0) $display("BIST BENCH PASS");
    else $display("BIST BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // Macro contents at time zero: all ones, or random words from the seed
  string memory_start = "ones";
  int unsigned memory_seed = 1;
  int unsigned memory_state;

  function automatic logic [31:0] start_word();
    if (memory_start != "random") return '1;
    memory_state ^= memory_state << 13;
    memory_state ^= memory_state >> 17;
    memory_state ^= memory_state << 5;
    return memory_state;
  endfunction

  task automatic fill_macros();
    memory_state = 32'h2545_F491 ^ memory_seed;
    for (int a = 0; a < WORDS; a++) begin
      dut.\u_core/g_bank[0].u_bank_slice/u_sram/u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[a] = start_word();
      dut.\u_core/g_bank[1].u_bank_slice/u_sram/u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[a] = start_word();
      dut.\u_core/g_bank[2].u_bank_slice/u_sram/u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[a] = start_word();
      dut.\u_core/g_bank[3].u_bank_slice/u_sram/u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[a] = start_word();
      dut.\u_core/g_bank[4].u_bank_slice/u_sram/u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[a] = start_word();
      dut.\u_core/g_bank[5].u_bank_slice/u_sram/u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[a] = start_word();
      dut.\u_core/g_bank[6].u_bank_slice/u_sram/u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[a] = start_word();
      dut.\u_core/g_bank[7].u_bank_slice/u_sram/u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[a] = start_word();
      dut.\u_core/g_bank[8].u_bank_slice/u_sram/u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[a] = start_word();
      dut.\u_core/g_bank[9].u_bank_slice/u_sram/u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[a] = start_word();
      dut.\u_core/u_readout/g_buffer[0].u_buffer/u_macro .i_SRAM_1P_behavioral_bm_bist.memory[a] = start_word();
      dut.\u_core/u_readout/g_buffer[1].u_buffer/u_macro .i_SRAM_1P_behavioral_bm_bist.memory[a] = start_word();
    end
  endtask

  // Fault injection: read data bit 5 of one macro stuck at 0, at its pins
  task automatic stick_read_bit(int macro);
    case (macro)
      0: force dut.\u_core/g_bank[0].u_bank_slice/u_sram/u_macro .B_DOUT[5] = 1'b0;
      1: force dut.\u_core/g_bank[1].u_bank_slice/u_sram/u_macro .B_DOUT[5] = 1'b0;
      2: force dut.\u_core/g_bank[2].u_bank_slice/u_sram/u_macro .B_DOUT[5] = 1'b0;
      3: force dut.\u_core/g_bank[3].u_bank_slice/u_sram/u_macro .B_DOUT[5] = 1'b0;
      4: force dut.\u_core/g_bank[4].u_bank_slice/u_sram/u_macro .B_DOUT[5] = 1'b0;
      5: force dut.\u_core/g_bank[5].u_bank_slice/u_sram/u_macro .B_DOUT[5] = 1'b0;
      6: force dut.\u_core/g_bank[6].u_bank_slice/u_sram/u_macro .B_DOUT[5] = 1'b0;
      7: force dut.\u_core/g_bank[7].u_bank_slice/u_sram/u_macro .B_DOUT[5] = 1'b0;
      8: force dut.\u_core/g_bank[8].u_bank_slice/u_sram/u_macro .B_DOUT[5] = 1'b0;
      9: force dut.\u_core/g_bank[9].u_bank_slice/u_sram/u_macro .B_DOUT[5] = 1'b0;
      10: force dut.\u_core/u_readout/g_buffer[0].u_buffer/u_macro .A_DOUT[5] = 1'b0;
      11: force dut.\u_core/u_readout/g_buffer[1].u_buffer/u_macro .A_DOUT[5] = 1'b0;
      default: fail($sformatf("no macro %0d to corrupt", macro));
    endcase
  endtask

  `include "spi_master.svh"

  // Test
  initial begin
    int corrupt_macro;
    int expected_map;
    int status;
    int fail_map;
    longint bist_start;
    longint bist_cycles;
    longint release_cycle;
    bit sweep_seen;
    int revision;

    corrupt_macro = -1;
    revision = 1;
    sweep_seen = 1'b0;
    void'($value$plusargs("memory_start=%s", memory_start));
    void'($value$plusargs("seed=%d", memory_seed));
    void'($value$plusargs("corrupt_macro=%d", corrupt_macro));
    void'($value$plusargs("revision=%d", revision));
    expected_map = (corrupt_macro >= 0) ? (1 << corrupt_macro) : 0;
    if (memory_start != "ones" && memory_start != "random") fail({"unknown memory start ", memory_start});
    $display("NOTE macros start at %s, seed %0d", memory_start, memory_seed);

    fork
      begin
        #((BIST_CYCLES_MAX + SWEEP_CYCLES_MAX) * core_period + 100000.0);
        fail("watchdog: no verdict");
        finish_run();
      end
    join_none

    // Reset with the clocks running
    fill_macros();
    $display("NOTE bank 0 word 0 starts as 0x%08h", dut.\u_core/g_bank[0].u_bank_slice/u_sram/u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[0]);
    #200;
    rst_n = 1'b1;
    repeat (8) @(posedge clk);
    expect_register(REG_ID, 'h5348, "ID");
    expect_register(REG_INFO, (revision << 8) | GROUPS, "INFO");

    // BIST from soft reset
    reg_write(REG_CTRL, CTRL_SOFT_RESET);
    if (corrupt_macro >= 0) begin
      $display("NOTE read data bit 5 of macro %0d held at 0", corrupt_macro);
      stick_read_bit(corrupt_macro);
    end
    reg_write(REG_CMD, CMD_BIST_START);
    bist_start = commit_cycle;
    reg_read(REG_STATUS, status);
    if ((status & STATUS_BIST_REFUSED) != 0) fail($sformatf("BIST start refused, STATUS 0x%04h", status));
    if ((status & STATUS_BIST_BUSY) == 0 && (status & STATUS_BIST_DONE) == 0)
      fail($sformatf("BIST neither busy nor done after its start, STATUS 0x%04h", status));
    while ((status & STATUS_BIST_DONE) == 0) begin
      if (cycle > bist_start + BIST_CYCLES_MAX) begin
        fail($sformatf("BIST_DONE not set %0d core cycles after the start, STATUS 0x%04h", BIST_CYCLES_MAX, status));
        finish_run();
      end
      reg_read(REG_STATUS, status);
    end
    bist_cycles = cycle - bist_start;
    if ((status & STATUS_BIST_BUSY) != 0) fail($sformatf("BIST_BUSY with BIST_DONE, STATUS 0x%04h", status));
    reg_read(REG_FAIL_MAP, fail_map);
    $display("FIGURE bist_cycles %0d", bist_cycles);
    $display("FIGURE bist_fail_map 0x%03h", fail_map);
    for (int m = 0; m < MACROS; m++) begin
      if (fail_map[m]) $display("NOTE macro %0d failed", m);
    end
    if (fail_map != expected_map) fail($sformatf("BIST_FAIL_MAP 0x%03h, expected 0x%03h", fail_map, expected_map));
    if (((status & STATUS_BIST_FAIL) != 0) != (expected_map != 0))
      fail($sformatf("BIST_FAIL is %0d with fail map 0x%03h expected", (status & STATUS_BIST_FAIL) != 0, expected_map));
    if (corrupt_macro >= 0) begin
      case (corrupt_macro)
        0: release dut.\u_core/g_bank[0].u_bank_slice/u_sram/u_macro .B_DOUT[5];
        1: release dut.\u_core/g_bank[1].u_bank_slice/u_sram/u_macro .B_DOUT[5];
        2: release dut.\u_core/g_bank[2].u_bank_slice/u_sram/u_macro .B_DOUT[5];
        3: release dut.\u_core/g_bank[3].u_bank_slice/u_sram/u_macro .B_DOUT[5];
        4: release dut.\u_core/g_bank[4].u_bank_slice/u_sram/u_macro .B_DOUT[5];
        5: release dut.\u_core/g_bank[5].u_bank_slice/u_sram/u_macro .B_DOUT[5];
        6: release dut.\u_core/g_bank[6].u_bank_slice/u_sram/u_macro .B_DOUT[5];
        7: release dut.\u_core/g_bank[7].u_bank_slice/u_sram/u_macro .B_DOUT[5];
        8: release dut.\u_core/g_bank[8].u_bank_slice/u_sram/u_macro .B_DOUT[5];
        9: release dut.\u_core/g_bank[9].u_bank_slice/u_sram/u_macro .B_DOUT[5];
        10: release dut.\u_core/u_readout/g_buffer[0].u_buffer/u_macro .A_DOUT[5];
        11: release dut.\u_core/u_readout/g_buffer[1].u_buffer/u_macro .A_DOUT[5];
        default: ;
      endcase
    end

    // Release of the soft reset starts the clear sweep, which must end
    reg_write(REG_CTRL, 0);
    release_cycle = commit_cycle;
    reg_read(REG_STATUS, status);
    while ((status & (STATUS_SWEEP_BUSY | STATUS_DP_IN_RESET)) != 0) begin
      if ((status & STATUS_SWEEP_BUSY) != 0) sweep_seen = 1'b1;
      if (cycle > release_cycle + SWEEP_CYCLES_MAX) begin
        fail($sformatf("clear sweep still running %0d core cycles after the release, STATUS 0x%04h", SWEEP_CYCLES_MAX, status));
        finish_run();
      end
      reg_read(REG_STATUS, status);
    end
    if (!sweep_seen) fail("SWEEP_BUSY never seen after the soft reset release");
    $display("FIGURE sweep_end_cycles %0d", cycle - release_cycle);
    if ((status & STATUS_BIST_DONE) == 0) fail($sformatf("BIST_DONE lost after the release, STATUS 0x%04h", status));
    finish_run();
  end

endmodule
