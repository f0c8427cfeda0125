// Sign-off mutant: pixel_drain of shot_seq loses its reset. It is loaded at every pixel start and read
// only in SHOOT, when the last shot sets the drain timer, so the mutant changes no output if an unreset copy equals the
// real register throughout SHOOT. The check asks for it in every state but IDLE, which is stronger and easier to prove.
module pixel_drain_check (
  input logic        clk,
  input logic        idle_start,
  input logic        idle,
  input logic [15:0] drain,
  input logic [15:0] pixel_drain
);

  logic [15:0] drain_unreset;

  always_ff @(posedge clk) begin
    if (idle_start) begin
      drain_unreset <= drain;
    end
  end

`ifdef UNGUARDED
  always_comb assert (drain_unreset == pixel_drain);
`else
  always_comb if (!idle) assert (drain_unreset == pixel_drain);
`endif

endmodule

bind shot_seq pixel_drain_check u_pixel_drain_check (
  .clk         (clk),
  .idle_start  ((state == IDLE) && start),
  .idle        (state == IDLE),
  .drain       (drain),
  .pixel_drain (pixel_drain)
);
