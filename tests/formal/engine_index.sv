// Rotation read bounds of the engine

module engine_index_props (
  input logic       clk,
  input logic [3:0] phase_4,
  input logic [2:0] cosine_select,
  input logic [2:0] sine_select
);

  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  // Hold from the first edge on, whatever the start state and the inputs
  always_comb begin
    if (started) begin
      assert (phase_4 <= 4'd8);
      assert (cosine_select <= 3'd4);
      assert (sine_select <= 3'd4);
    end
  end

  // Show that the top phase step is reached
  always_comb
    cover (started && phase_4 == 4'd8);

endmodule

bind msdd_engine engine_index_props index_props (
  .clk           (clk),
  .phase_4       (phase_4),
  .cosine_select (cosine_select),
  .sine_select   (sine_select)
);
