// Sample and result bus stage

module msdd_bus_stage
  import msdd_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,

  input  logic [DETECTORS-1:0] smp_valid_west,
  input  logic [DETECTORS-1:0] smp_first_west,
  input  logic [DETECTORS-1:0] smp_last_west,
  input  logic [WORD_W-1:0]    smp_data_west,
  input  logic [DESC_W-1:0]    smp_desc_west,
  output logic [DETECTORS-1:0] smp_valid_east,
  output logic [DETECTORS-1:0] smp_first_east,
  output logic [DETECTORS-1:0] smp_last_east,
  output logic [WORD_W-1:0]    smp_data_east,
  output logic [DESC_W-1:0]    smp_desc_east,
  input  logic [DETECTORS-1:0] free_east,
  output logic [DETECTORS-1:0] free_west,

  input  logic                 res_valid_west,
  input  logic                 res_first_west,
  input  logic [WORD_W-1:0]    res_data_west,
  output logic                 res_valid_east,
  output logic                 res_first_east,
  output logic [WORD_W-1:0]    res_data_east,
  input  logic [DETECTORS-1:0] req_west,
  output logic [DETECTORS-1:0] req_east,
  input  logic [DETECTORS-1:0] grant_east,
  output logic [DETECTORS-1:0] grant_west,

  output logic                 smp_valid,
  output logic                 smp_first,
  output logic                 smp_last,
  output logic [WORD_W-1:0]    smp_data,
  output logic [DESC_W-1:0]    smp_desc,
  input  logic                 smp_free,
  input  logic                 res_req,
  output logic                 res_grant,
  input  logic                 res_valid,
  input  logic                 res_first,
  input  logic [WORD_W-1:0]    res_data
);

  logic stage_rst_n;

  // Release the reset beside the stage
  // The stages stand up to 3 mm east of the core's reset synchronizer, so each
  // one releases the raw reset through its own to keep recovery local.
  msdd_reset_sync u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (stage_rst_n)
  );

  // Register the strobes of this instance and those further east
  for (genvar i = 0; i < DETECTORS; i++) begin : g_lane
    if (i >= INDEX) begin : g_sample
      always_ff @(posedge clk or negedge stage_rst_n) begin
        if (!stage_rst_n) begin
          smp_valid_east[i] <= 1'b0;
          smp_first_east[i] <= 1'b0;
          smp_last_east[i] <= 1'b0;
          free_west[i] <= 1'b0;
        end else begin
          smp_valid_east[i] <= smp_valid_west[i];
          smp_first_east[i] <= smp_first_west[i];
          smp_last_east[i] <= smp_last_west[i];
          free_west[i] <= (i == INDEX) ? smp_free : free_east[i];
        end
      end
    end else begin : g_no_sample
      assign smp_valid_east[i] = 1'b0;
      assign smp_first_east[i] = 1'b0;
      assign smp_last_east[i] = 1'b0;
      assign free_west[i] = 1'b0;
    end

    if (i <= INDEX) begin : g_result
      always_ff @(posedge clk or negedge stage_rst_n) begin
        if (!stage_rst_n) begin
          req_east[i] <= 1'b0;
          grant_west[i] <= 1'b0;
        end else begin
          req_east[i] <= (i == INDEX) ? res_req : req_west[i];
          grant_west[i] <= grant_east[i];
        end
      end
    end else begin : g_no_result
      assign req_east[i] = 1'b0;
      assign grant_west[i] = 1'b0;
    end
  end

  // Hold the sample word while no lane from here east is valid
  // Only the sample bus holds: the result bus merges the instances' words with an OR and must fall to zero.
  always_ff @(posedge clk) begin
    if (|smp_valid_west[DETECTORS-1:INDEX]) begin
      smp_data_east <= smp_data_west;
      smp_desc_east <= smp_desc_west;
    end
  end

  // Present this instance's words
  assign smp_valid = smp_valid_east[INDEX];
  assign smp_first = smp_first_east[INDEX];
  assign smp_last = smp_last_east[INDEX];
  assign smp_data = smp_data_east;
  assign smp_desc = smp_desc_east;
  assign res_grant = grant_west[INDEX];

  // Merge this instance's result words
  // Results are never interleaved, so every idle source drives zeros and an OR merges them.
  always_ff @(posedge clk or negedge stage_rst_n) begin
    if (!stage_rst_n) begin
      res_valid_east <= 1'b0;
      res_first_east <= 1'b0;
      res_data_east <= '0;
    end else begin
      res_valid_east <= res_valid_west | res_valid;
      res_first_east <= res_first_west | res_first;
      res_data_east <= res_data_west | res_data;
    end
  end

endmodule
