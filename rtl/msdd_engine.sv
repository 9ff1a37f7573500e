// Hypothesis engine

module msdd_engine
  import msdd_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic [FORGET_W-1:0]              forget,
  input  logic                             in_valid,
  input  logic                             in_first,
  input  logic                             in_last,
  input  logic signed [DEROT_W-1:0]        in_re,
  input  logic signed [DEROT_W-1:0]        in_im,
  output logic                             survivor_valid,
  output logic                             survivor_last,
  output logic [STATES-1:0]                survivor,
  output logic [2:0]                       best_state,
  output logic                             total_valid,
  output logic signed [TOTAL_W-1:0]        total
);

  localparam int CORR_SHIFT = 10;
  localparam int PRODUCT_W = DEROT_W + REF_W;
  localparam int ACS_W = STATE_METRIC_W + 1;
  localparam int ROTATE_W = REF_W + 1;
  localparam int ROTATE_RAW_W = REF_W + 10;
  localparam int UPDATE_RAW_W = REF_W + 10;
  localparam int UPDATE_W = REF_W + 2;
  localparam int PHASES = 9;

  localparam logic signed [STATE_METRIC_W-1:0] METRIC_FLOOR = -(2 ** (STATE_METRIC_W - 1));
  localparam logic signed [REF_W-1:0] REF_MAX = 2 ** (REF_W - 1) - 1;
  localparam logic signed [REF_W-1:0] REF_MIN = -(2 ** (REF_W - 1));

  // Feed-forward input weight
  logic [FORGET_W:0] input_weight;

  assign input_weight = (FORGET_W + 1)'(2 ** FORGET_W) - {1'b0, forget};

  // Loop state fed back from the last stage
  logic signed [REF_W-1:0]          reference_re_8;
  logic signed [REF_W-1:0]          reference_im_8;
  logic signed [STATE_METRIC_W-1:0] metric_8 [STATES];

  // Stage 1: correlation products
  logic                             valid_1;
  logic                             first_1;
  logic                             last_1;
  logic signed [REF_W-1:0]          reference_re_in;
  logic signed [REF_W-1:0]          reference_im_in;
  logic signed [PRODUCT_W-1:0]      product_rr_1;
  logic signed [PRODUCT_W-1:0]      product_ii_1;
  logic signed [PRODUCT_W-1:0]      product_ir_1;
  logic signed [PRODUCT_W-1:0]      product_ri_1;
  logic signed [REF_W-1:0]          reference_re_1;
  logic signed [REF_W-1:0]          reference_im_1;
  logic signed [DEROT_W-1:0]        sample_re_1;
  logic signed [DEROT_W-1:0]        sample_im_1;
  logic signed [STATE_METRIC_W-1:0] metric_1 [STATES];

  // Start every hypothesis from a zero reference and zero metrics
  assign reference_re_in = in_first ? '0 : reference_re_8;
  assign reference_im_in = in_first ? '0 : reference_im_8;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      first_1 <= 1'b0;
      last_1 <= 1'b0;
    end else begin
      valid_1 <= in_valid;
      first_1 <= in_first;
      last_1 <= in_last;
    end
  end

  always_ff @(posedge clk) begin
    product_rr_1 <= in_re * reference_re_in;
    product_ii_1 <= in_im * reference_im_in;
    product_ir_1 <= in_im * reference_re_in;
    product_ri_1 <= in_re * reference_im_in;
    reference_re_1 <= reference_re_in;
    reference_im_1 <= reference_im_in;
    sample_re_1 <= in_re;
    sample_im_1 <= in_im;
    for (int n = 0; n < STATES; n++) begin
      metric_1[n] <= in_first ? '0 : metric_8[n];
    end
  end

  // Stage 2: correlation with the reference
  logic                             valid_2;
  logic                             first_2;
  logic                             last_2;
  logic signed [PRODUCT_W:0]        correlation_re_sum;
  logic signed [PRODUCT_W:0]        correlation_im_sum;
  logic signed [Q_W-1:0]         correlation_re_2;
  logic signed [Q_W-1:0]         correlation_im_2;
  logic signed [REF_W-1:0]          reference_re_2;
  logic signed [REF_W-1:0]          reference_im_2;
  logic signed [DEROT_W-1:0]        sample_re_2;
  logic signed [DEROT_W-1:0]        sample_im_2;
  logic signed [STATE_METRIC_W-1:0] metric_2 [STATES];

  assign correlation_re_sum = product_rr_1 + product_ii_1;
  assign correlation_im_sum = product_ir_1 - product_ri_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
      first_2 <= 1'b0;
      last_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
      first_2 <= first_1;
      last_2 <= last_1;
    end
  end

  always_ff @(posedge clk) begin
    correlation_re_2 <= Q_W'(correlation_re_sum >>> CORR_SHIFT);
    correlation_im_2 <= Q_W'(correlation_im_sum >>> CORR_SHIFT);
    reference_re_2 <= reference_re_1;
    reference_im_2 <= reference_im_1;
    sample_re_2 <= sample_re_1;
    sample_im_2 <= sample_im_1;
    metric_2 <= metric_1;
  end

  // Stage 3: branch metrics, indexed by phase step m + 4
  logic                             valid_3;
  logic                             first_3;
  logic                             last_3;
  logic signed [Q_W+9:0]         branch_raw [PHASES];
  logic signed [BRANCH_W-1:0]       branch_3 [PHASES];
  logic signed [REF_W-1:0]          reference_re_3;
  logic signed [REF_W-1:0]          reference_im_3;
  logic signed [DEROT_W-1:0]        sample_re_3;
  logic signed [DEROT_W-1:0]        sample_im_3;
  logic signed [STATE_METRIC_W-1:0] metric_3 [STATES];

  assign branch_raw[0] = -(correlation_im_2 * 256);
  assign branch_raw[1] = correlation_re_2 * 98 - correlation_im_2 * 237;
  assign branch_raw[2] = correlation_re_2 * 181 - correlation_im_2 * 181;
  assign branch_raw[3] = correlation_re_2 * 237 - correlation_im_2 * 98;
  assign branch_raw[4] = correlation_re_2 * 256;
  assign branch_raw[5] = correlation_re_2 * 237 + correlation_im_2 * 98;
  assign branch_raw[6] = correlation_re_2 * 181 + correlation_im_2 * 181;
  assign branch_raw[7] = correlation_re_2 * 98 + correlation_im_2 * 237;
  assign branch_raw[8] = correlation_im_2 * 256;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_3 <= 1'b0;
      first_3 <= 1'b0;
      last_3 <= 1'b0;
    end else begin
      valid_3 <= valid_2;
      first_3 <= first_2;
      last_3 <= last_2;
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < PHASES; m++) begin
      branch_3[m] <= BRANCH_W'(branch_raw[m] >>> 8);
    end
    reference_re_3 <= reference_re_2;
    reference_im_3 <= reference_im_2;
    sample_re_3 <= sample_re_2;
    sample_im_3 <= sample_im_2;
    metric_3 <= metric_2;
  end

  // Stage 4: add, compare, select
  logic                             valid_4;
  logic                             first_4;
  logic                             last_4;
  logic signed [ACS_W-1:0]          acs_4 [STATES];
  logic [STATES-1:0]                decision_4;
  logic signed [REF_W-1:0]          reference_re_4;
  logic signed [REF_W-1:0]          reference_im_4;
  logic signed [DEROT_W-1:0]        sample_re_4;
  logic signed [DEROT_W-1:0]        sample_im_4;
  logic signed [ACS_W-1:0]          path_0 [STATES];
  logic signed [ACS_W-1:0]          path_1 [STATES];
  logic [STATES-1:0]                choose_1;

  // Branch bits (n[2], n[1], n[0], x) give m = n[2] + 3 n[1] + 3 n[0] + x - 4
  for (genvar n = 0; n < STATES; n++) begin : g_acs
    localparam int PRED = (n % 4) * 2;
    localparam int PHASE = n / 4 + 3 * ((n / 2) % 2) + 3 * (n % 2);

    assign path_0[n] = metric_3[PRED] + branch_3[PHASE];
    assign path_1[n] = metric_3[PRED + 1] + branch_3[PHASE + 1];
    assign choose_1[n] = path_1[n] > path_0[n];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_4 <= 1'b0;
      first_4 <= 1'b0;
      last_4 <= 1'b0;
    end else begin
      valid_4 <= valid_3;
      first_4 <= first_3;
      last_4 <= last_3;
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < STATES; n++) begin
      acs_4[n] <= choose_1[n] ? path_1[n] : path_0[n];
    end
    decision_4 <= choose_1;
    reference_re_4 <= reference_re_3;
    reference_im_4 <= reference_im_3;
    sample_re_4 <= sample_re_3;
    sample_im_4 <= sample_im_3;
  end

  // Stage 5: best state, lowest index on a tie
  logic                             valid_5;
  logic                             first_5;
  logic                             last_5;
  logic [STATES-1:0]                ahead [STATES];
  logic [STATES-1:0]                winner;
  logic signed [ACS_W-1:0]          best_value;
  logic [2:0]                       best_index;
  logic [3:0]                       best_phase;
  logic signed [ACS_W-1:0]          acs_5 [STATES];
  logic signed [ACS_W-1:0]          best_5;
  logic [2:0]                       best_state_5;
  logic [3:0]                       phase_5;
  logic [STATES-1:0]                decision_5;
  logic signed [REF_W-1:0]          reference_re_5;
  logic signed [REF_W-1:0]          reference_im_5;
  logic signed [DEROT_W-1:0]        sample_re_5;
  logic signed [DEROT_W-1:0]        sample_im_5;

  // Compare every pair once
  always_comb begin
    for (int a = 0; a < STATES; a++) begin
      for (int b = 0; b < STATES; b++) begin
        ahead[a][b] = a < b && acs_4[a] >= acs_4[b];
      end
    end
    for (int a = 0; a < STATES; a++) begin
      winner[a] = 1'b1;
      for (int b = 0; b < STATES; b++) begin
        if (b > a) begin
          winner[a] = winner[a] & ahead[a][b];
        end
        if (b < a) begin
          winner[a] = winner[a] & ~ahead[b][a];
        end
      end
    end
  end

  // Select the winner's metric, index and branch phase
  always_comb begin
    best_value = '0;
    best_index = '0;
    best_phase = '0;
    for (int n = 0; n < STATES; n++) begin
      if (winner[n]) begin
        best_value = best_value | acs_4[n];
        best_index = best_index | 3'(n);
        best_phase = best_phase | 4'(n / 4 + 3 * ((n / 2) % 2) + 3 * (n % 2) + int'(decision_4[n]));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_5 <= 1'b0;
      first_5 <= 1'b0;
      last_5 <= 1'b0;
    end else begin
      valid_5 <= valid_4;
      first_5 <= first_4;
      last_5 <= last_4;
    end
  end

  always_ff @(posedge clk) begin
    acs_5 <= acs_4;
    best_5 <= best_value;
    best_state_5 <= best_index;
    phase_5 <= best_phase;
    decision_5 <= decision_4;
    reference_re_5 <= reference_re_4;
    reference_im_5 <= reference_im_4;
    sample_re_5 <= sample_re_4;
    sample_im_5 <= sample_im_4;
  end

  assign survivor_valid = valid_5;
  assign survivor_last = last_5;
  assign survivor = decision_5;
  assign best_state = best_state_5;

  // Stage 6: normalization and reference rotation
  logic signed [ACS_W-1:0]          normalized [STATES];
  logic signed [ROTATE_RAW_W-1:0]   rotate_raw [6];
  logic signed [ROTATE_RAW_W-1:0]   rotate_re_raw;
  logic signed [ROTATE_RAW_W-1:0]   rotate_im_raw;
  logic signed [STATE_METRIC_W-1:0] metric_6 [STATES];
  logic signed [ROTATE_W-1:0]       rotate_re_6;
  logic signed [ROTATE_W-1:0]       rotate_im_6;
  logic signed [REF_W-1:0]          input_re_6;
  logic signed [REF_W-1:0]          input_im_6;
  logic signed [DEROT_W+FORGET_W+1:0] input_re_raw;
  logic signed [DEROT_W+FORGET_W+1:0] input_im_raw;

  // Weight the new sample
  assign input_re_raw = $signed({1'b0, input_weight}) * sample_re_5;
  assign input_im_raw = $signed({1'b0, input_weight}) * sample_im_5;

  // Subtract the best metric and clamp at the floor
  for (genvar n = 0; n < STATES; n++) begin : g_normalize
    assign normalized[n] = acs_5[n] - best_5;
  end

  // Form the rotated reference for every phase step, then select
  assign rotate_raw[0] = reference_re_5 * 237 - reference_im_5 * 98;
  assign rotate_raw[1] = reference_re_5 * 237 + reference_im_5 * 98;
  assign rotate_raw[2] = reference_re_5 * 181 - reference_im_5 * 181;
  assign rotate_raw[3] = reference_re_5 * 181 + reference_im_5 * 181;
  assign rotate_raw[4] = reference_re_5 * 98 - reference_im_5 * 237;
  assign rotate_raw[5] = reference_re_5 * 98 + reference_im_5 * 237;

  always_comb begin
    case (phase_5)
      4'd0: begin
        rotate_re_raw = reference_im_5 * 256;
        rotate_im_raw = -(reference_re_5 * 256);
      end
      4'd1: begin
        rotate_re_raw = rotate_raw[5];
        rotate_im_raw = reference_im_5 * 98 - reference_re_5 * 237;
      end
      4'd2: begin
        rotate_re_raw = rotate_raw[3];
        rotate_im_raw = reference_im_5 * 181 - reference_re_5 * 181;
      end
      4'd3: begin
        rotate_re_raw = rotate_raw[1];
        rotate_im_raw = reference_im_5 * 237 - reference_re_5 * 98;
      end
      4'd5: begin
        rotate_re_raw = rotate_raw[0];
        rotate_im_raw = rotate_raw[5];
      end
      4'd6: begin
        rotate_re_raw = rotate_raw[2];
        rotate_im_raw = rotate_raw[3];
      end
      4'd7: begin
        rotate_re_raw = rotate_raw[4];
        rotate_im_raw = rotate_raw[1];
      end
      4'd8: begin
        rotate_re_raw = -(reference_im_5 * 256);
        rotate_im_raw = reference_re_5 * 256;
      end
      default: begin
        rotate_re_raw = reference_re_5 * 256;
        rotate_im_raw = reference_im_5 * 256;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < STATES; n++) begin
      metric_6[n] <= normalized[n] < ACS_W'(METRIC_FLOOR) ? METRIC_FLOOR : STATE_METRIC_W'(normalized[n]);
    end
    rotate_re_6 <= ROTATE_W'(rotate_re_raw >>> 8);
    rotate_im_6 <= ROTATE_W'(rotate_im_raw >>> 8);
    input_re_6 <= REF_W'(input_re_raw >>> REF_FRAC);
    input_im_6 <= REF_W'(input_im_raw >>> REF_FRAC);
  end

  // Accumulate the normalization amounts outside the loop
  logic signed [TOTAL_W-1:0] total_ring [SLOTS_PER_ENGINE];
  logic signed [TOTAL_W-1:0] total_base;

  assign total_base = first_5 ? '0 : total_ring[SLOTS_PER_ENGINE-1];

  always_ff @(posedge clk) begin
    total_ring[0] <= total_base + TOTAL_W'(best_5);
    for (int slot = 1; slot < SLOTS_PER_ENGINE; slot++) begin
      total_ring[slot] <= total_ring[slot-1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total_valid <= 1'b0;
    end else begin
      total_valid <= valid_5 & last_5;
    end
  end

  assign total = total_ring[0];

  // Stage 7: forgetting factor and the new sample; u is a whole multiple of
  // 2^8 after the shift, so it joins the product before the floor.
  logic signed [UPDATE_RAW_W-1:0]   update_re_raw;
  logic signed [UPDATE_RAW_W-1:0]   update_im_raw;
  logic signed [UPDATE_W-1:0]       update_re_7;
  logic signed [UPDATE_W-1:0]       update_im_7;
  logic signed [STATE_METRIC_W-1:0] metric_7 [STATES];

  assign update_re_raw = $signed({1'b0, forget}) * rotate_re_6 + input_re_6 * 256;
  assign update_im_raw = $signed({1'b0, forget}) * rotate_im_6 + input_im_6 * 256;

  always_ff @(posedge clk) begin
    update_re_7 <= UPDATE_W'(update_re_raw >>> 8);
    update_im_7 <= UPDATE_W'(update_im_raw >>> 8);
    metric_7 <= metric_6;
  end

  // Stage 8: saturate the reference
  always_ff @(posedge clk) begin
    if (update_re_7 > UPDATE_W'(REF_MAX)) begin
      reference_re_8 <= REF_MAX;
    end else if (update_re_7 < UPDATE_W'(REF_MIN)) begin
      reference_re_8 <= REF_MIN;
    end else begin
      reference_re_8 <= REF_W'(update_re_7);
    end
    if (update_im_7 > UPDATE_W'(REF_MAX)) begin
      reference_im_8 <= REF_MAX;
    end else if (update_im_7 < UPDATE_W'(REF_MIN)) begin
      reference_im_8 <= REF_MIN;
    end else begin
      reference_im_8 <= REF_W'(update_im_7);
    end
    metric_8 <= metric_7;
  end

endmodule
