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

  localparam int CORRELATION_SHIFT = 10;
  localparam int CORRELATION_RAW_W = DEROT_W + REF_W + 1;
  localparam int BRANCH_RAW_W = Q_W + 10;
  localparam int ACS_W = STATE_METRIC_W + 1;
  localparam int ROTATE_RAW_W = REF_W + 11;
  localparam int DIFFERENCE_W = REF_W + 2;
  localparam int UPDATE_RAW_W = REF_W + 11;
  localparam int UPDATE_W = REF_W + 2;
  localparam int PHASES = 9;

  // A step adds at most one ACS value, so 256 steps fit in eight more bits
  localparam int SUM_W = ACS_W + $clog2(SYMBOLS);

  localparam logic signed [STATE_METRIC_W-1:0] METRIC_FLOOR = -(2 ** (STATE_METRIC_W - 1));
  localparam logic signed [REF_W-1:0] REF_MAX = 2 ** (REF_W - 1) - 1;
  localparam logic signed [REF_W-1:0] REF_MIN = -(2 ** (REF_W - 1));

  // Loop state fed back from the last stage
  logic signed [REF_W-1:0]          reference_re_8;
  logic signed [REF_W-1:0]          reference_im_8;
  logic signed [STATE_METRIC_W-1:0] metric_8 [STATES];

  // Stage 1: correlation with the reference
  logic                             valid_1;
  logic                             first_1;
  logic                             last_1;
  logic signed [REF_W-1:0]          reference_re_in;
  logic signed [REF_W-1:0]          reference_im_in;
  logic signed [CORRELATION_RAW_W-1:0] correlation_re_raw;
  logic signed [CORRELATION_RAW_W-1:0] correlation_im_raw;
  logic signed [Q_W-1:0]            correlation_re_1;
  logic signed [Q_W-1:0]            correlation_im_1;
  logic signed [REF_W-1:0]          reference_re_1;
  logic signed [REF_W-1:0]          reference_im_1;
  logic signed [DEROT_W-1:0]        sample_re_1;
  logic signed [DEROT_W-1:0]        sample_im_1;
  logic signed [STATE_METRIC_W-1:0] metric_1 [STATES];

  // Start every hypothesis from a zero reference and zero metrics
  assign reference_re_in = in_first ? '0 : reference_re_8;
  assign reference_im_in = in_first ? '0 : reference_im_8;

  assign correlation_re_raw = in_re * reference_re_in + in_im * reference_im_in;
  assign correlation_im_raw = in_im * reference_re_in - in_re * reference_im_in;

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
    correlation_re_1 <= Q_W'(correlation_re_raw >>> CORRELATION_SHIFT);
    correlation_im_1 <= Q_W'(correlation_im_raw >>> CORRELATION_SHIFT);
    reference_re_1 <= reference_re_in;
    reference_im_1 <= reference_im_in;
    sample_re_1 <= in_re;
    sample_im_1 <= in_im;
    for (int n = 0; n < STATES; n++) begin
      metric_1[n] <= in_first ? '0 : metric_8[n];
    end
  end

  // Stage 2: branch metrics, indexed by phase step m + 4; m = -4 needs no
  // register of its own because it is exactly the negated m = +4 metric
  logic                             valid_2;
  logic                             first_2;
  logic                             last_2;
  logic signed [BRANCH_RAW_W-1:0]   branch_raw [1:PHASES-1];
  logic signed [BRANCH_W-1:0]       branch_2 [1:PHASES-1];
  logic signed [REF_W-1:0]          reference_re_2;
  logic signed [REF_W-1:0]          reference_im_2;
  logic signed [DEROT_W-1:0]        sample_re_2;
  logic signed [DEROT_W-1:0]        sample_im_2;
  logic signed [STATE_METRIC_W-1:0] metric_2 [STATES];

  assign branch_raw[1] = correlation_re_1 * 98 - correlation_im_1 * 237;
  assign branch_raw[2] = correlation_re_1 * 181 - correlation_im_1 * 181;
  assign branch_raw[3] = correlation_re_1 * 237 - correlation_im_1 * 98;
  assign branch_raw[4] = correlation_re_1 * 256;
  assign branch_raw[5] = correlation_re_1 * 237 + correlation_im_1 * 98;
  assign branch_raw[6] = correlation_re_1 * 181 + correlation_im_1 * 181;
  assign branch_raw[7] = correlation_re_1 * 98 + correlation_im_1 * 237;
  assign branch_raw[8] = correlation_im_1 * 256;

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
    for (int m = 1; m < PHASES; m++) begin
      branch_2[m] <= BRANCH_W'(branch_raw[m] >>> 8);
    end
    reference_re_2 <= reference_re_1;
    reference_im_2 <= reference_im_1;
    sample_re_2 <= sample_re_1;
    sample_im_2 <= sample_im_1;
    metric_2 <= metric_1;
  end

  // Stage 3: add, compare, select
  logic                             valid_3;
  logic                             first_3;
  logic                             last_3;
  logic signed [ACS_W-1:0]          path_0 [STATES];
  logic signed [ACS_W-1:0]          path_1 [STATES];
  logic [STATES-1:0]                choose_1;
  logic signed [ACS_W-1:0]          acs_3 [STATES];
  logic [STATES-1:0]                decision_3;
  logic signed [REF_W-1:0]          reference_re_3;
  logic signed [REF_W-1:0]          reference_im_3;
  logic signed [DEROT_W-1:0]        sample_re_3;
  logic signed [DEROT_W-1:0]        sample_im_3;

  // Branch bits (n[2], n[1], n[0], x) give m = n[2] + 3 n[1] + 3 n[0] + x - 4
  for (genvar n = 0; n < STATES; n++) begin : g_acs
    localparam int PREDECESSOR = (n % 4) * 2;
    localparam int PHASE = n / 4 + 3 * ((n / 2) % 2) + 3 * (n % 2);

    if (PHASE == 0) begin : g_negated
      assign path_0[n] = metric_2[PREDECESSOR] - branch_2[PHASES-1];
    end else begin : g_direct
      assign path_0[n] = metric_2[PREDECESSOR] + branch_2[PHASE];
    end
    assign path_1[n] = metric_2[PREDECESSOR + 1] + branch_2[PHASE + 1];
    assign choose_1[n] = path_1[n] > path_0[n];
  end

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
    for (int n = 0; n < STATES; n++) begin
      acs_3[n] <= choose_1[n] ? path_1[n] : path_0[n];
    end
    decision_3 <= choose_1;
    reference_re_3 <= reference_re_2;
    reference_im_3 <= reference_im_2;
    sample_re_3 <= sample_re_2;
    sample_im_3 <= sample_im_2;
  end

  // Stage 4: best state
  logic                             valid_4;
  logic                             first_4;
  logic                             last_4;
  logic signed [ACS_W-1:0]          round_1 [4];
  logic [2:0]                       index_1 [4];
  logic signed [ACS_W-1:0]          round_2 [2];
  logic [2:0]                       index_2 [2];
  logic signed [ACS_W-1:0]          best_value;
  logic [2:0]                       best_index;
  logic signed [ACS_W-1:0]          acs_4 [STATES];
  logic signed [ACS_W-1:0]          best_4;
  logic [2:0]                       best_state_4;
  logic [3:0]                       phase_4;
  logic [STATES-1:0]                decision_4;
  logic signed [REF_W-1:0]          reference_re_4;
  logic signed [REF_W-1:0]          reference_im_4;
  logic signed [DEROT_W-1:0]        sample_re_4;
  logic signed [DEROT_W-1:0]        sample_im_4;

  // Compare in three rounds; the higher index wins only when strictly greater,
  // so a tie goes to the lowest state
  always_comb begin
    for (int pair = 0; pair < 4; pair++) begin
      if (acs_3[2 * pair + 1] > acs_3[2 * pair]) begin
        round_1[pair] = acs_3[2 * pair + 1];
        index_1[pair] = 3'(2 * pair + 1);
      end else begin
        round_1[pair] = acs_3[2 * pair];
        index_1[pair] = 3'(2 * pair);
      end
    end
    for (int pair = 0; pair < 2; pair++) begin
      if (round_1[2 * pair + 1] > round_1[2 * pair]) begin
        round_2[pair] = round_1[2 * pair + 1];
        index_2[pair] = index_1[2 * pair + 1];
      end else begin
        round_2[pair] = round_1[2 * pair];
        index_2[pair] = index_1[2 * pair];
      end
    end
    if (round_2[1] > round_2[0]) begin
      best_value = round_2[1];
      best_index = index_2[1];
    end else begin
      best_value = round_2[0];
      best_index = index_2[0];
    end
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
    acs_4 <= acs_3;
    best_4 <= best_value;
    best_state_4 <= best_index;
    phase_4 <= 4'(best_index[2] + 3 * best_index[1] + 3 * best_index[0] + decision_3[best_index]);
    decision_4 <= decision_3;
    reference_re_4 <= reference_re_3;
    reference_im_4 <= reference_im_3;
    sample_re_4 <= sample_re_3;
    sample_im_4 <= sample_im_3;
  end

  assign survivor_valid = valid_4;
  assign survivor_last = last_4;
  assign survivor = decision_4;
  assign best_state = best_state_4;

  // Stage 5: normalization and rotation
  logic signed [ACS_W-1:0]          normalized [STATES];
  logic signed [ROTATE_RAW_W-1:0]   multiple_re [5];
  logic signed [ROTATE_RAW_W-1:0]   multiple_im [5];
  logic                             rotate_negative;
  logic [2:0]                       cosine_select;
  logic [2:0]                       sine_select;
  logic signed [ROTATE_RAW_W-1:0]   difference_re_raw;
  logic signed [ROTATE_RAW_W-1:0]   difference_im_raw;
  logic [3:0]                       weight_low;
  logic signed [STATE_METRIC_W-1:0] metric_5 [STATES];
  logic signed [DIFFERENCE_W-1:0]   difference_re_5;
  logic signed [DIFFERENCE_W-1:0]   difference_im_5;
  logic signed [DEROT_W-1:0]        sample_re_5;
  logic signed [DEROT_W-1:0]        sample_im_5;
  logic [3:0]                       remainder_re_5;
  logic [3:0]                       remainder_im_5;

  // Subtract the best metric
  for (genvar n = 0; n < STATES; n++) begin : g_normalize
    assign normalized[n] = acs_4[n] - best_4;
  end

  // Take the multiples of the reference by cos and sin of |m| * 22.5 degrees
  assign multiple_re[0] = reference_re_4 * 256;
  assign multiple_re[1] = reference_re_4 * 237;
  assign multiple_re[2] = reference_re_4 * 181;
  assign multiple_re[3] = reference_re_4 * 98;
  assign multiple_re[4] = '0;
  assign multiple_im[0] = reference_im_4 * 256;
  assign multiple_im[1] = reference_im_4 * 237;
  assign multiple_im[2] = reference_im_4 * 181;
  assign multiple_im[3] = reference_im_4 * 98;
  assign multiple_im[4] = '0;

  assign rotate_negative = phase_4 < 4'd4;
  assign cosine_select = rotate_negative ? 3'(4'd4 - phase_4) : 3'(phase_4 - 4'd4);
  assign sine_select = 3'd4 - cosine_select;

  // Rotate the reference along the best survivor and take away 16 y
  always_comb begin
    if (rotate_negative) begin
      difference_re_raw = multiple_re[cosine_select] + multiple_im[sine_select] - sample_re_4 * 4096;
      difference_im_raw = multiple_im[cosine_select] - multiple_re[sine_select] - sample_im_4 * 4096;
    end else begin
      difference_re_raw = multiple_re[cosine_select] - multiple_im[sine_select] - sample_re_4 * 4096;
      difference_im_raw = multiple_im[cosine_select] + multiple_re[sine_select] - sample_im_4 * 4096;
    end
  end

  // Keep the low four bits of (256 - f) y, which the floor of u drops
  assign weight_low = 4'd0 - forget[3:0];

  always_ff @(posedge clk) begin
    for (int n = 0; n < STATES; n++) begin
      metric_5[n] <= normalized[n] < ACS_W'(METRIC_FLOOR) ? METRIC_FLOOR : STATE_METRIC_W'(normalized[n]);
    end
    difference_re_5 <= DIFFERENCE_W'(difference_re_raw >>> 8);
    difference_im_5 <= DIFFERENCE_W'(difference_im_raw >>> 8);
    sample_re_5 <= sample_re_4;
    sample_im_5 <= sample_im_4;
    remainder_re_5 <= 4'(weight_low * sample_re_4[3:0]);
    remainder_im_5 <= 4'(weight_low * sample_im_4[3:0]);
  end

  // Accumulate the normalization amounts outside the loop
  logic signed [SUM_W-1:0] total_ring [SLOTS_PER_ENGINE];

  always_ff @(posedge clk) begin
    total_ring[0] <= (first_4 ? '0 : total_ring[SLOTS_PER_ENGINE-1]) + SUM_W'(best_4);
    for (int slot = 1; slot < SLOTS_PER_ENGINE; slot++) begin
      total_ring[slot] <= total_ring[slot-1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total_valid <= 1'b0;
    end else begin
      total_valid <= valid_4 & last_4;
    end
  end

  assign total = TOTAL_W'(total_ring[0]);

  // Stage 6: forgetting factor and the new sample. With u = (256 - f) y >>> 4,
  // f Rr + 256 u equals f (Rr - 16 y) + 4096 y - 16 ((256 - f) y mod 16), so a
  // single product by f serves both terms
  logic signed [UPDATE_RAW_W-1:0]   update_re_raw;
  logic signed [UPDATE_RAW_W-1:0]   update_im_raw;
  logic signed [UPDATE_W-1:0]       update_re_6;
  logic signed [UPDATE_W-1:0]       update_im_6;
  logic signed [STATE_METRIC_W-1:0] metric_6 [STATES];

  assign update_re_raw = $signed({1'b0, forget}) * difference_re_5 + sample_re_5 * 4096
                       - $signed({1'b0, remainder_re_5}) * 16;
  assign update_im_raw = $signed({1'b0, forget}) * difference_im_5 + sample_im_5 * 4096
                       - $signed({1'b0, remainder_im_5}) * 16;

  always_ff @(posedge clk) begin
    update_re_6 <= UPDATE_W'(update_re_raw >>> 8);
    update_im_6 <= UPDATE_W'(update_im_raw >>> 8);
    metric_6 <= metric_5;
  end

  // Stage 7: saturate the reference
  logic signed [REF_W-1:0]          reference_re_7;
  logic signed [REF_W-1:0]          reference_im_7;
  logic signed [STATE_METRIC_W-1:0] metric_7 [STATES];

  always_ff @(posedge clk) begin
    if (update_re_6 > UPDATE_W'(REF_MAX)) begin
      reference_re_7 <= REF_MAX;
    end else if (update_re_6 < UPDATE_W'(REF_MIN)) begin
      reference_re_7 <= REF_MIN;
    end else begin
      reference_re_7 <= REF_W'(update_re_6);
    end
    if (update_im_6 > UPDATE_W'(REF_MAX)) begin
      reference_im_7 <= REF_MAX;
    end else if (update_im_6 < UPDATE_W'(REF_MIN)) begin
      reference_im_7 <= REF_MIN;
    end else begin
      reference_im_7 <= REF_W'(update_im_6);
    end
    metric_7 <= metric_6;
  end

  // Stage 8: hold the loop state one more cycle, so that the eight slots
  // fill the eight stages and each one returns to stage 1 in turn
  always_ff @(posedge clk) begin
    reference_re_8 <= reference_re_7;
    reference_im_8 <= reference_im_7;
    metric_8 <= metric_7;
  end

endmodule
