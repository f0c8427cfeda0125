// Checkers shared by the root gate proofs

// Every register in state keeps its value at a clk edge that the enable, as
// it stood before the edge, leaves closed
module hold_check #(
  parameter int WIDTH = 1
) (
  input logic             clk,
  input logic             rst_n,
  input logic             enable,
  input logic [WIDTH-1:0] state
);

  logic             armed;
  logic             enable_before;
  logic [WIDTH-1:0] state_before;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      enable_before <= 1'b0;
      state_before <= '0;
    end else begin
      armed <= 1'b1;
      enable_before <= enable;
      state_before <= state;
    end
  end

  always_comb if (rst_n && armed && !enable_before) assert (state == state_before);

endmodule

// A pulse from a gated unit is high only in a cycle after its unit's enable
// was high. Proved on the unit that sends it.
module pulse_check (
  input logic clk,
  input logic rst_n,
  input logic enable,
  input logic pulse
);

  logic enable_before;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_before <= 1'b0;
    end else begin
      enable_before <= enable;
    end
  end

  always_comb if (rst_n) assert (!pulse || enable_before);

endmodule

// The same rule taken as given on the unit that receives the pulse
module pulse_source (
  input logic clk,
  input logic rst_n,
  input logic enable,
  input logic pulse
);

  logic enable_before;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_before <= 1'b0;
    end else begin
      enable_before <= enable;
    end
  end

  always_comb if (rst_n) assume (!pulse || enable_before);

endmodule

// Every reset is asserted before the first clk edge, and the datapath reset
// whenever the core reset is, as the reset synchronizers give them
module reset_order (
  input logic clk,
  input logic core_rst_n,
  input logic dp_rst_n
);

  logic started;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) assume (!core_rst_n);
    if (!core_rst_n) assume (!dp_rst_n);
  end

endmodule

// The receiver's window: open with accept, and for a tail after accept falls
// that lasts while the receiver reports a backlog and two cycles after it.
// Events come only in a cycle after the window was open.
module window_tail (
  input  logic clk,
  input  logic rst_n,
  input  logic accept,
  input  logic backlog,
  output logic window
);

  logic accept_before;
  logic tail;
  logic quiet;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept_before <= 1'b0;
      tail <= 1'b0;
      quiet <= 1'b0;
    end else begin
      accept_before <= accept;
      if (accept) begin
        tail <= 1'b0;
        quiet <= 1'b0;
      end else if (accept_before) begin
        tail <= 1'b1;
        quiet <= 1'b0;
      end else if (tail) begin
        quiet <= ~backlog & ~quiet;
        if (quiet & ~backlog) begin
          tail <= 1'b0;
        end
      end
    end
  end

  assign window = accept | accept_before | tail;

endmodule
