// Release 2.0 against 2.1, best hypothesis

module equiv_best
  import msdd_pkg::*;
(
  input logic                       clk,
  input logic                       rst_n,
  input logic                       clear,
  input logic                       total_valid,
  input logic [ENGINES*TOTAL_W-1:0] totals
);

  msdd_best_r20 r20 (
    .clk, .rst_n, .clear, .total_valid, .totals,
    .done (), .best_hypothesis (), .best_total ()
  );

  msdd_best r21 (
    .clk, .rst_n, .clear, .total_valid, .totals,
    .done (), .best_hypothesis (), .best_total ()
  );

  // Start in reset, with equal values in the registers that have none
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb begin
    if (!started) begin
      assume (!rst_n);
      assume (r20.candidate_total == r21.candidate_total);
      assume (r20.candidate_hypothesis == r21.candidate_hypothesis);
      assume (r20.best_total == r21.best_total);
      assume (r20.best_hypothesis == r21.best_hypothesis);
    end
  end

  // Compare the outputs in every cycle
  always_comb begin
    assert (r20.done == r21.done);
    assert (r20.best_hypothesis == r21.best_hypothesis);
    assert (r20.best_total == r21.best_total);
  end

  // Hold the unchanged state equal
  // The round counter is invisible while total_valid stays low, so without these lemmas induction at any depth
  // can start from two counters that differ.
  always_comb begin
    assert (r20.round == r21.round);
    assert (r20.candidate_valid == r21.candidate_valid);
    assert (r20.candidate_first == r21.candidate_first);
    assert (r20.candidate_last == r21.candidate_last);
  end

endmodule
