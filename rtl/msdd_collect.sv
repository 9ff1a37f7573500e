// Result collector

module msdd_collect
  import msdd_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 hold,
  input  logic [DETECTORS-1:0] req,
  output logic [DETECTORS-1:0] grant,
  input  logic                 res_valid,
  input  logic                 res_first,
  input  logic [WORD_W-1:0]    res_data,

  output logic                 out_valid,
  output logic                 out_first,
  output logic [WORD_W-1:0]    out_data,

  output logic                 busy,
  output logic [15:0]          sent
);

  localparam int SOURCE_W = $clog2(DETECTORS);

  logic [SOURCE_W-1:0] last_source;
  logic [SOURCE_W-1:0] next_source;
  logic [SOURCE_W-1:0] candidate;
  logic                found;
  logic [3:0]          words;

  // Pick the first requester after the one served last
  always_comb begin
    next_source = last_source;
    found = 1'b0;
    for (int step = 1; step <= DETECTORS; step++) begin
      candidate = last_source + SOURCE_W'(step);
      if (!found && req[candidate]) begin
        next_source = candidate;
        found = 1'b1;
      end
    end
  end

  // Grant one result and wait for all of its words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant <= '0;
      busy <= 1'b0;
      last_source <= SOURCE_W'(DETECTORS - 1);
      words <= 4'd0;
      sent <= 16'd0;
    end else begin
      grant <= '0;
      if (!busy) begin
        if (found && !hold) begin
          grant[next_source] <= 1'b1;
          last_source <= next_source;
          busy <= 1'b1;
          words <= 4'd0;
        end
      end else if (res_valid) begin
        words <= words + 4'd1;
        if (words == 4'(RESULT_WORDS - 1)) begin
          busy <= 1'b0;
          sent <= sent + 16'd1;
        end
      end
    end
  end

  // Forward the words east
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_data <= '0;
    end else begin
      out_valid <= res_valid;
      out_first <= res_first;
      out_data <= res_data;
    end
  end

endmodule
