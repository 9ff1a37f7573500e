// Release 2.0 against 2.1, sample and result bus stage

module equiv_bus_stage
  import msdd_pkg::*;
#(
  parameter int INDEX = 0
) (
  input logic                 clk,
  input logic                 rst_n,
  input logic                 test_mode,
  input logic [DETECTORS-1:0] smp_valid_west,
  input logic [DETECTORS-1:0] smp_first_west,
  input logic [DETECTORS-1:0] smp_last_west,
  input logic [WORD_W-1:0]    smp_data_west,
  input logic [DESC_W-1:0]    smp_desc_west,
  input logic [DETECTORS-1:0] free_east,
  input logic                 res_valid_west,
  input logic                 res_first_west,
  input logic [WORD_W-1:0]    res_data_west,
  input logic [DETECTORS-1:0] req_west,
  input logic [DETECTORS-1:0] grant_east,
  input logic                 smp_free,
  input logic                 res_req,
  input logic                 res_valid,
  input logic                 res_first,
  input logic [WORD_W-1:0]    res_data
);

  msdd_bus_stage_r20 #(
    .INDEX (INDEX)
  ) r20 (
    .clk, .rst_n, .test_mode,
    .smp_valid_west, .smp_first_west, .smp_last_west, .smp_data_west, .smp_desc_west,
    .smp_valid_east (), .smp_first_east (), .smp_last_east (), .smp_data_east (), .smp_desc_east (),
    .free_east, .free_west (),
    .res_valid_west, .res_first_west, .res_data_west,
    .res_valid_east (), .res_first_east (), .res_data_east (),
    .req_west, .req_east (), .grant_east, .grant_west (),
    .smp_valid (), .smp_first (), .smp_last (), .smp_data (), .smp_desc (),
    .smp_free, .res_req, .res_grant (), .res_valid, .res_first, .res_data
  );

  msdd_bus_stage #(
    .INDEX (INDEX)
  ) r21 (
    .clk, .rst_n, .test_mode,
    .smp_valid_west, .smp_first_west, .smp_last_west, .smp_data_west, .smp_desc_west,
    .smp_valid_east (), .smp_first_east (), .smp_last_east (), .smp_data_east (), .smp_desc_east (),
    .free_east, .free_west (),
    .res_valid_west, .res_first_west, .res_data_west,
    .res_valid_east (), .res_first_east (), .res_data_east (),
    .req_west, .req_east (), .grant_east, .grant_west (),
    .smp_valid (), .smp_first (), .smp_last (), .smp_data (), .smp_desc (),
    .smp_free, .res_req, .res_grant (), .res_valid, .res_first, .res_data
  );

  // Start in reset, with equal values in the registers that have none
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb begin
    if (!started) begin
      assume (!rst_n);
      assume (r20.smp_data_east == r21.smp_data_east);
      assume (r20.smp_desc_east == r21.smp_desc_east);
    end
  end

  // Compare the strobes, handshakes and result bus in every cycle
  always_comb begin
    assert (r20.smp_valid_east == r21.smp_valid_east);
    assert (r20.smp_first_east == r21.smp_first_east);
    assert (r20.smp_last_east == r21.smp_last_east);
    assert (r20.free_west == r21.free_west);
    assert (r20.res_valid_east == r21.res_valid_east);
    assert (r20.res_first_east == r21.res_first_east);
    assert (r20.res_data_east == r21.res_data_east);
    assert (r20.req_east == r21.req_east);
    assert (r20.grant_west == r21.grant_west);
    assert (r20.smp_valid == r21.smp_valid);
    assert (r20.smp_first == r21.smp_first);
    assert (r20.smp_last == r21.smp_last);
    assert (r20.res_grant == r21.res_grant);
  end

  // Compare the sample words only while a lane that they serve is valid
  // Gap: smp_data_east and smp_desc_east are compared only while a lane from INDEX east is valid
  // Gap: smp_data and smp_desc are compared only while smp_valid is high
  always_comb begin
    if (|r20.smp_valid_east[DETECTORS-1:INDEX]) begin
      assert (r20.smp_data_east == r21.smp_data_east);
      assert (r20.smp_desc_east == r21.smp_desc_east);
    end
    if (r20.smp_valid) begin
      assert (r20.smp_data == r21.smp_data);
      assert (r20.smp_desc == r21.smp_desc);
    end
  end

endmodule
