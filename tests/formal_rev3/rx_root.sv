// The receiver with its root enable as shingle_core builds it, clocked by the
// free clock as if its gate were transparent
module rx_root (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        dp_rst_n,
  input  logic        ev_clk,
  input  logic        ev_rst_n,
  input  logic        ev_valid,
  input  logic [23:0] ev_data,
  input  logic        accept,
  output logic        event_valid,
  output logic [9:0]  event_code,
  output logic [3:0]  event_tag,
  output logic        drop_idle,
  output logic        fifo_overflow
);

  logic clk_request;
  logic rx_clk_en_q;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rx_clk_en_q <= 1'b0;
    end else begin
      rx_clk_en_q <= clk_request;
    end
  end

  ev_rx u_ev_rx (
    .ev_clk        (ev_clk),
    .ev_rst_n      (ev_rst_n),
    .ev_valid      (ev_valid),
    .ev_data       (ev_data),
    .clk           (clk),
    .sync_clk      (clk),
    .rst_n         (dp_rst_n),
    .clk_en        (rx_clk_en_q),
    .clk_request   (clk_request),
    .accept        (accept),
    .event_valid   (event_valid),
    .event_code    (event_code),
    .event_tag     (event_tag),
    .drop_idle     (drop_idle),
    .fifo_overflow (fifo_overflow)
  );

  // ev_clk rises at most once between two rises of clk. The capture counts
  // are then far from wrapping while an edge of the window is pending.
  logic clk_last;
  logic ev_clk_last;
  logic ev_clk_since;

  initial begin
    clk_last = 1'b0;
    ev_clk_last = 1'b0;
    ev_clk_since = 1'b0;
  end

  (* gclk *) logic step_clk;

  always_ff @(posedge step_clk) begin
    clk_last <= clk;
    ev_clk_last <= ev_clk;
    if (clk && !clk_last) begin
      ev_clk_since <= 1'b0;
    end else if (ev_clk && !ev_clk_last) begin
      ev_clk_since <= 1'b1;
    end
  end

  always_comb assume (!(ev_clk && !ev_clk_last && ev_clk_since && !(clk && !clk_last)));

  // The ev_clk domain's reset comes from the datapath reset: asserted with
  // it and released after it
  logic ev_rst_last;

  initial ev_rst_last = 1'b0;

  always_ff @(posedge step_clk) begin
    ev_rst_last <= ev_rst_n;
  end

  always_comb assume (dp_rst_n || !ev_rst_n);
  always_comb assume (!(ev_rst_last && !ev_rst_n && dp_rst_n));

  reset_order u_reset_order (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .dp_rst_n   (dp_rst_n)
  );

  // Core side registers of the receiver
  localparam int WIDTH = 5 + 5 + 1 + 1 + 10 + 10 + 4 + 1 + 1 + 10 + 4 + 2 + 1 + 1 + 1 + 1 + 8 + 8 + 1 + 1 + 8 + 1 + 8 + 8 +
                        8;

  hold_check #(
    .WIDTH (WIDTH)
  ) u_hold (
    .clk    (clk),
    .rst_n  (core_rst_n & dp_rst_n),
    .enable (rx_clk_en_q),
    .state  ({u_ev_rx.read_bin, u_ev_rx.read_gray, u_ev_rx.hold_first, u_ev_rx.hold_second, u_ev_rx.hold_code0,
              u_ev_rx.hold_code1, u_ev_rx.hold_tag, event_valid, drop_idle, event_code, event_tag, u_ev_rx.lost_seen,
              fifo_overflow, u_ev_rx.accept_q, u_ev_rx.open_pending, u_ev_rx.close_pending, u_ev_rx.open_capture,
              u_ev_rx.close_capture, u_ev_rx.open_settled, u_ev_rx.close_settled, u_ev_rx.hold_capture,
              u_ev_rx.hold_accept, u_ev_rx.event_capture, u_ev_rx.resolved_late, u_ev_rx.oldest_capture})
  );

  // Pulses that the register file counts
  pulse_check u_pulses (
    .clk    (clk),
    .rst_n  (core_rst_n),
    .enable (rx_clk_en_q),
    .pulse  (drop_idle | fifo_overflow)
  );

  // Events, which the accumulation units take as given: only in a cycle
  // after the window or its tail, and a backlog only within the tail
  logic window;

  window_tail u_window (
    .clk     (clk),
    .rst_n   (core_rst_n & dp_rst_n),
    .accept  (accept),
    .backlog (u_ev_rx.window_backlog),
    .window  (window)
  );

  pulse_check u_events (
    .clk    (clk),
    .rst_n  (core_rst_n),
    .enable (window),
    .pulse  (event_valid)
  );

  always_comb if (core_rst_n && dp_rst_n) assert (!u_ev_rx.window_backlog || u_window.tail);

endmodule
