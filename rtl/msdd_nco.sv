// Derotator for one engine

module msdd_nco
  import msdd_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          step_load,
  input  logic [PHASE_W-1:0]            step_first,
  input  logic [PHASE_W-1:0]            step_stride,
  input  logic                          in_valid,
  input  logic                          in_first,
  input  logic                          in_last,
  input  logic signed [SAMPLE_W-1:0]    sample_re,
  input  logic signed [SAMPLE_W-1:0]    sample_im,
  output logic                          out_valid,
  output logic                          out_first,
  output logic                          out_last,
  output logic signed [DEROT_W-1:0]     out_re,
  output logic signed [DEROT_W-1:0]     out_im
);

  localparam int PRODUCT_W = SAMPLE_W + SINE_W;
  localparam int DEROT_SHIFT = 16;

  // Phase step of the slot at the accumulator
  logic [PHASE_W-1:0] slot_step;

  always_ff @(posedge clk) begin
    if (step_load) begin
      slot_step <= step_first;
    end else begin
      slot_step <= slot_step + step_stride;
    end
  end

  // Advance the phase of each slot once per symbol
  logic [PHASE_W-1:0] phase_ring [SLOTS_PER_ENGINE];
  logic [PHASE_W-1:0] phase_now;
  logic [1:0]         quadrant;
  logic [7:0]         index;

  assign phase_now = in_first ? '0 : phase_ring[SLOTS_PER_ENGINE-1];
  assign quadrant = phase_now[PHASE_W-1 -: 2];
  assign index = phase_now[PHASE_W-3 -: 8];

  always_ff @(posedge clk) begin
    phase_ring[0] <= phase_now + slot_step;
    for (int slot = 1; slot < SLOTS_PER_ENGINE; slot++) begin
      phase_ring[slot] <= phase_ring[slot-1];
    end
  end

  // Map the quadrant onto the quarter-wave table
  logic       valid_0;
  logic       first_0;
  logic       last_0;
  logic [7:0] sine_index_0;
  logic [7:0] cosine_index_0;
  logic       sine_negative_0;
  logic       cosine_negative_0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_0 <= 1'b0;
      first_0 <= 1'b0;
      last_0 <= 1'b0;
    end else begin
      valid_0 <= in_valid;
      first_0 <= in_first;
      last_0 <= in_last;
    end
  end

  always_ff @(posedge clk) begin
    sine_index_0 <= quadrant[0] ? ~index : index;
    cosine_index_0 <= quadrant[0] ? index : ~index;
    sine_negative_0 <= quadrant[1];
    cosine_negative_0 <= quadrant[1] ^ quadrant[0];
  end

  // Look up sine and cosine
  logic                     valid_1;
  logic                     first_1;
  logic                     last_1;
  logic [SINE_W-1:0]        sine_magnitude;
  logic [SINE_W-1:0]        cosine_magnitude;
  logic signed [SINE_W-1:0] sine_1;
  logic signed [SINE_W-1:0] cosine_1;

  msdd_sine_table u_sine_table (
    .index (sine_index_0),
    .value (sine_magnitude)
  );

  msdd_sine_table u_cosine_table (
    .index (cosine_index_0),
    .value (cosine_magnitude)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      first_1 <= 1'b0;
      last_1 <= 1'b0;
    end else begin
      valid_1 <= valid_0;
      first_1 <= first_0;
      last_1 <= last_0;
    end
  end

  always_ff @(posedge clk) begin
    sine_1 <= sine_negative_0 ? -$signed(sine_magnitude) : $signed(sine_magnitude);
    cosine_1 <= cosine_negative_0 ? -$signed(cosine_magnitude) : $signed(cosine_magnitude);
  end

  // Multiply by the unit vector, sum and scale
  logic signed [PRODUCT_W:0] derotated_re;
  logic signed [PRODUCT_W:0] derotated_im;

  assign derotated_re = sample_re * cosine_1 + sample_im * sine_1;
  assign derotated_im = sample_im * cosine_1 - sample_re * sine_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_last <= 1'b0;
    end else begin
      out_valid <= valid_1;
      out_first <= first_1;
      out_last <= last_1;
    end
  end

  always_ff @(posedge clk) begin
    out_re <= DEROT_W'(derotated_re >>> DEROT_SHIFT);
    out_im <= DEROT_W'(derotated_im >>> DEROT_SHIFT);
  end

endmodule
