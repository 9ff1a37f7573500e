// Best hypothesis

module msdd_best
  import msdd_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          clear,
  input  logic                          total_valid,
  input  logic [ENGINES*TOTAL_W-1:0]    totals,
  output logic                          done,
  output logic [HYP_W-1:0]              best_hypothesis,
  output logic signed [TOTAL_W-1:0]     best_total
);

  localparam int ROUNDS = HYPOTHESES / ENGINES;
  localparam int ROUND_W = $clog2(ROUNDS);

  // Engines of one round carry consecutive hypotheses, engine 0 lowest
  logic [ROUND_W-1:0]          round;
  logic                        round_last;
  logic signed [TOTAL_W-1:0]   round_total;
  logic [HYP_W-1:0]            round_hypothesis;

  always_comb begin
    round_total = $signed(totals[TOTAL_W-1:0]);
    round_hypothesis = HYP_W'(round * ENGINES);
    for (int engine = 1; engine < ENGINES; engine++) begin
      if ($signed(totals[engine*TOTAL_W +: TOTAL_W]) > round_total) begin
        round_total = $signed(totals[engine*TOTAL_W +: TOTAL_W]);
        round_hypothesis = HYP_W'(round * ENGINES + engine);
      end
    end
  end

  // Register the round winner
  logic                        candidate_valid;
  logic                        candidate_first;
  logic                        candidate_last;
  logic signed [TOTAL_W-1:0]   candidate_total;
  logic [HYP_W-1:0]            candidate_hypothesis;

  assign round_last = round == ROUND_W'(ROUNDS - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round <= '0;
      candidate_valid <= 1'b0;
      candidate_first <= 1'b0;
      candidate_last <= 1'b0;
    end else begin
      candidate_valid <= total_valid & ~clear;
      candidate_first <= round == '0;
      candidate_last <= round_last;
      if (clear) begin
        round <= '0;
      end else if (total_valid) begin
        round <= round + 1'b1;
      end
    end
  end

  // Load the candidate only with a round's totals, since it is read only while candidate_valid is high
  always_ff @(posedge clk) begin
    if (total_valid) begin
      candidate_total <= round_total;
      candidate_hypothesis <= round_hypothesis;
    end
  end

  // Keep the first of equal totals
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else if (clear) begin
      done <= 1'b0;
    end else if (candidate_valid && candidate_last) begin
      done <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (candidate_valid && (candidate_first || candidate_total > best_total)) begin
      best_total <= candidate_total;
      best_hypothesis <= candidate_hypothesis;
    end
  end

endmodule
