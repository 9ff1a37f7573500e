// Result holding and send

module msdd_result
  import msdd_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       clear,
  input  logic                       header_load,
  input  logic [DESC_W-1:0]          desc,
  input  logic [HYP_W-1:0]           hypothesis,
  input  logic signed [TOTAL_W-1:0]  total,
  input  logic                       bit_valid,
  input  logic                       bit_value,
  input  logic                       ready,
  output logic                       busy,
  input  logic                       res_grant,
  output logic                       res_req,
  output logic                       res_valid,
  output logic                       res_first,
  output logic [WORD_W-1:0]          res_data
);

  localparam int METRIC_MAX = 2 ** METRIC_FIELD_W - 1;
  localparam int SCALED_W = TOTAL_W - METRIC_SHIFT;

  // Clamp the metric field
  logic signed [SCALED_W-1:0]     scaled;
  logic [METRIC_FIELD_W-1:0]      metric;

  assign scaled = SCALED_W'(total >>> METRIC_SHIFT);

  always_comb begin
    if (scaled < 0) begin
      metric = '0;
    end else if (scaled > SCALED_W'(METRIC_MAX)) begin
      metric = METRIC_FIELD_W'(METRIC_MAX);
    end else begin
      metric = METRIC_FIELD_W'(scaled);
    end
  end

  // Header and decided bits, symbol 0 ends in bit 0
  logic [WORD_W-1:0]  header;
  logic [SYMBOLS-1:0] bits;

  always_ff @(posedge clk) begin
    if (header_load) begin
      header <= {desc, hypothesis, metric};
    end
    if (bit_valid) begin
      bits <= {bits[SYMBOLS-2:0], bit_value};
    end
  end

  // Request until granted; the grant is taken straight from the port so that
  // the request falls in the cycle after it.
  logic       grant;
  logic       sending;
  logic [3:0] word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant <= 1'b0;
      res_req <= 1'b0;
    end else if (clear) begin
      grant <= 1'b0;
      res_req <= 1'b0;
    end else begin
      grant <= res_grant;
      res_req <= (res_req | ready) & ~res_grant;
    end
  end

  // Send the header, then the eight bit words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      sending <= 1'b0;
      word <= '0;
      res_valid <= 1'b0;
      res_first <= 1'b0;
      res_data <= '0;
    end else if (clear) begin
      busy <= 1'b0;
      sending <= 1'b0;
      word <= '0;
      res_valid <= 1'b0;
      res_first <= 1'b0;
      res_data <= '0;
    end else begin
      res_valid <= 1'b0;
      res_first <= 1'b0;
      res_data <= '0;
      if (header_load) begin
        busy <= 1'b1;
      end
      if (grant && busy && !sending) begin
        sending <= 1'b1;
        word <= 4'd1;
        res_valid <= 1'b1;
        res_first <= 1'b1;
        res_data <= header;
      end else if (sending) begin
        word <= word + 1'b1;
        res_valid <= 1'b1;
        res_data <= bits[(word - 1'b1) * WORD_W +: WORD_W];
        if (word == 4'(RESULT_WORDS - 1)) begin
          sending <= 1'b0;
          busy <= 1'b0;
        end
      end
    end
  end

endmodule
