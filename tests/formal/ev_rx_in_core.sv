// The event receiver with its clock mux and reset synchronizers, wired as in shingle_core
module ev_rx_in_core #(
  parameter bit TEST_MODE = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hold,
  input  logic        ev_clk,
  input  logic        ev_valid,
  input  logic [23:0] ev_data,
  input  logic        accept,
  output logic        event_valid,
  output logic [9:0]  event_code,
  output logic [3:0]  event_tag,
  output logic        drop_idle,
  output logic        fifo_overflow
);

  logic ev_clk_int;
  logic dp_arst_n;
  logic dp_rst_n;
  logic ev_rst_n;

  clock_mux u_ev_clk_mux (
    .clk_func    (ev_clk),
    .clk_test    (clk),
    .select_test (TEST_MODE),
    .clk_out     (ev_clk_int)
  );

  assign dp_arst_n = rst_n & ~hold;

  reset_sync u_dp_rst (
    .clk        (clk),
    .arst_n     (dp_arst_n),
    .test_mode  (TEST_MODE),
    .test_rst_n (rst_n),
    .rst_n      (dp_rst_n)
  );

  reset_sync u_ev_rst (
    .clk        (ev_clk_int),
    .arst_n     (dp_arst_n),
    .test_mode  (TEST_MODE),
    .test_rst_n (rst_n),
    .rst_n      (ev_rst_n)
  );

  ev_rx u_ev_rx (
    .ev_clk        (ev_clk_int),
    .ev_rst_n      (ev_rst_n),
    .ev_valid      (ev_valid),
    .ev_data       (ev_data),
    .clk           (clk),
    .rst_n         (dp_rst_n),
    .accept        (accept),
    .event_valid   (event_valid),
    .event_code    (event_code),
    .event_tag     (event_tag),
    .drop_idle     (drop_idle),
    .fifo_overflow (fifo_overflow)
  );

endmodule
