// Bit word read bounds of the result unit

module result_index_props
  import msdd_pkg::*;
(
  input logic               clk,
  input logic               rst_n,
  input logic               clear,
  input logic               sending,
  input logic [3:0]         word,
  input logic [SYMBOLS-1:0] bits,
  input logic [WORD_W-1:0]  res_data
);

  logic reset_seen = 1'b0;

  always_ff @(posedge clk)
    if (!rst_n)
      reset_seen <= 1'b1;

  // Hold after the first reset, whatever the start state and the inputs
  always_comb
    if (reset_seen && rst_n && sending)
      assert (word >= 4'd1 && word <= 4'(RESULT_WORDS - 1));

  // Keep the last cycle of a send
  logic               sent = 1'b0;
  logic [3:0]         sent_word;
  logic [SYMBOLS-1:0] sent_bits;

  always_ff @(posedge clk) begin
    sent <= reset_seen && rst_n && !clear && sending;
    sent_word <= word;
    sent_bits <= bits;
  end

  // Pick the named slice through a 3-bit index, which cannot leave the bits
  logic [2:0]        slice;
  logic [WORD_W-1:0] expected;

  assign slice = 3'(sent_word - 4'd1);
  assign expected = sent_bits[slice * WORD_W +: WORD_W];

  // Match every sent bit word with its slice
  always_comb
    if (sent && rst_n)
      assert (res_data == expected && sent_word >= 4'd1 && sent_word <= 4'(RESULT_WORDS - 1));

  // Show that the last bit word is sent
  always_comb
    cover (reset_seen && rst_n && sending && word == 4'(RESULT_WORDS - 1));

  // Show that a last bit word other than zero is matched
  always_comb
    cover (sent && rst_n && sent_word == 4'(RESULT_WORDS - 1) && res_data != '0);

endmodule

bind msdd_result result_index_props index_props (
  .clk      (clk),
  .rst_n    (rst_n),
  .clear    (clear),
  .sending  (sending),
  .word     (word),
  .bits     (bits),
  .res_data (res_data)
);
