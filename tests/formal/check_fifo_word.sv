// Sign-off mutant: FIFO word 12 of ev_rx loses its reset and loads capture_data at every rise of its word
// clock. The word reaches the unpack stage only when fifo_pop takes word 12, so the mutant changes no output if an
// unreset copy of the word equals the real one at every such pop. This holds because both FIFO resets come from one
// source, so after every reset word 12 is written before the reader can reach it. The other assertions state that
// ordering and let the proof close: while the copy differs, the writer has not passed word 12 since the reset and the
// reader has not passed the synchronized write pointer.
module fifo_word_check (
  input logic        word_clk,
  input logic [23:0] word,
  input logic [23:0] capture_data,
  input logic        fifo_pop,
  input logic [4:0]  read_bin,
  input logic [4:0]  read_gray,
  input logic [4:0]  write_bin,
  input logic [4:0]  write_gray,
  input logic [4:0]  write_gray_sync
);

  logic [23:0] word_unreset;
  logic        differ;
  logic [4:0]  synced_bin;

  always_ff @(posedge word_clk) begin
    word_unreset <= capture_data;
  end

  function automatic logic [4:0] gray_to_bin(input logic [4:0] gray);
    logic [4:0] bin;
    bin[4] = gray[4];
    for (int i = 3; i >= 0; i--) bin[i] = bin[i + 1] ^ gray[i];
    return bin;
  endfunction

  assign differ = (word_unreset != word);
  assign synced_bin = gray_to_bin(write_gray_sync);

`ifdef UNGUARDED
  always_comb assert (word_unreset == word);
`elsif POP_ONLY
  always_comb if (fifo_pop && read_bin[3:0] == 4'd12) assert (!differ);
`else
  always_comb begin
    if (fifo_pop && read_bin[3:0] == 4'd12) assert (!differ);
    assert (write_gray == (write_bin ^ (write_bin >> 1)));
    assert (read_gray == (read_bin ^ (read_bin >> 1)));
    if (differ) assert (write_bin <= 5'd12);
    if (differ) assert (synced_bin <= write_bin);
    if (differ) assert (read_bin <= synced_bin);
  end
`endif

endmodule

bind ev_rx fifo_word_check u_fifo_word_check (
  .word_clk        (storage[12].word_clk),
  .word            (storage[12].word),
  .capture_data    (capture_data),
  .fifo_pop        (fifo_pop),
  .read_bin        (read_bin),
  .read_gray       (read_gray),
  .write_bin       (write_bin),
  .write_gray      (write_gray),
  .write_gray_sync (write_gray_sync)
);
