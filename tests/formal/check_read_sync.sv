// Sign-off mutant: the read pointer synchronizer of bit 3 in ev_rx loses the reset of its output stage.
// That stage then loads stage1 at every ev_clk rise, in reset or not. Its only reader is fifo_full, which acts only
// together with capture_hit, so the mutant changes no output if an unreset copy of the stage equals the real one in
// every state with capture_valid at 1.
module read_sync_check (
  input logic       ev_clk,
  input logic       ev_rst_n,
  input logic [4:0] read_gray,
  input logic [4:0] read_gray_sync,
  input logic       capture_valid
);

  logic stage1;
  logic q_unreset;

  always_ff @(posedge ev_clk or negedge ev_rst_n) begin
    if (!ev_rst_n) begin
      stage1 <= 1'b0;
    end else begin
      stage1 <= read_gray[3];
    end
  end

  always_ff @(posedge ev_clk) begin
    q_unreset <= stage1;
  end

`ifdef UNGUARDED
  always_comb assert (q_unreset == read_gray_sync[3]);
`else
  always_comb if (capture_valid) assert (q_unreset == read_gray_sync[3]);
`endif

endmodule

bind ev_rx read_sync_check u_read_sync_check (.*);
