// Bit word read bounds of the result unit

module result_index_props
  import msdd_pkg::*;
(
  input logic       clk,
  input logic       rst_n,
  input logic       sending,
  input logic [3:0] word
);

  logic reset_seen = 1'b0;

  always_ff @(posedge clk)
    if (!rst_n)
      reset_seen <= 1'b1;

  // Hold after the first reset, whatever the start state and the inputs
  always_comb
    if (reset_seen && rst_n && sending)
      assert (word >= 4'd1 && word <= 4'(RESULT_WORDS - 1));

  // Show that the last bit word is sent
  always_comb
    cover (reset_seen && rst_n && sending && word == 4'(RESULT_WORDS - 1));

endmodule

bind msdd_result result_index_props index_props (
  .clk     (clk),
  .rst_n   (rst_n),
  .sending (sending),
  .word    (word)
);
