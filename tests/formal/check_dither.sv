// Sign-off mutant: in the logic of dither in shot_seq, the condition draw_take is stuck at 1, so every
// cycle outside SETUP writes the candidate into the entry of draw_group. The entries are read only in SHOOT, when a
// shot takes its trigger delay, so the mutant changes no output if such a copy equals the real entries throughout SHOOT.
// A second assertion, that every entry but the one draw_group points at agrees in every state, lets the proof close.
module dither_check #(
  parameter int GROUPS = 8,
  parameter int INDEX_BITS = 3
) (
  input logic       clk,
  input logic       rst_n,
  input logic       setup,
  input logic       shooting,
  input logic [3:0] draw_group,
  input logic [3:0] candidate,
  input logic [3:0] dither [GROUPS]
);

  logic [3:0] dither_every_cycle [GROUPS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int g = 0; g < GROUPS; g++) begin
        dither_every_cycle[g] <= 4'd0;
      end
    end else if (!setup) begin
      for (int g = 0; g < GROUPS; g++) begin
        if (draw_group[INDEX_BITS-1:0] == INDEX_BITS'(g)) begin
          dither_every_cycle[g] <= candidate;
        end
      end
    end
  end

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
`ifdef UNGUARDED
      assert (dither_every_cycle[g] == dither[g]);
`else
      if (shooting) assert (dither_every_cycle[g] == dither[g]);
      if (draw_group[INDEX_BITS-1:0] != INDEX_BITS'(g)) assert (dither_every_cycle[g] == dither[g]);
`endif
    end
  end

endmodule

bind shot_seq dither_check #(
  .GROUPS     (GROUPS),
  .INDEX_BITS (INDEX_BITS)
) u_dither_check (
  .clk        (clk),
  .rst_n      (rst_n),
  .setup      (state == SETUP),
  .shooting   (state == SHOOT),
  .draw_group (draw_group),
  .candidate  (candidate),
  .dither     (dither)
);
