// The detector BIST's busy never widens the detector's BIST hold
//
// Each detector holds its sample intake and engines while bist_hold = bist_request | bist_busy is high
// (msdd_detector). This proof shows that in every state that the top reaches after a reset, bist_busy is high
// only while bist_request is, so bist_hold equals bist_request and busy adds nothing to it. busy has no other
// reader (the top's own BIST leaves its busy open), which checks/survivor_proof.sh checks in the RTL. A change
// that holds busy low, such as survivor 100 of the top's mutant draw ('state != IDLE' stuck at 0 in
// u_det0.u_bist.busy), therefore changes no port.
//
// The SRAM macros are stubs whose outputs are free, and every signal that the clock-domain crossing hands to the
// core clock's side (the configuration and the APB side's BIST start) is cut (bist_hold.sby), so the proof
// covers any data the macros give and any configuration or start in any cycle. The cover task shows each detector's
// BIST busy under its request and walking its March elements, so the property is not met vacuously.

module bist_hold_proof
  import msdd_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   in_valid,
  input  logic                   in_first,
  input  logic                   in_last,
  input  logic [WORD_W-1:0]      in_data,
  input  logic [DESC_W-1:0]      in_desc,
  input  logic                   pclk,
  input  logic                   presetn,
  input  logic [11:0]            apb_paddr,
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [31:0]            apb_pwdata,
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  input  logic                   bist_start
);

  msdd_top dut (
    .clk, .rst_n,
    .in_valid, .in_first, .in_last, .in_data, .in_desc, .in_ready (),
    .out_valid (), .out_first (), .out_data (),
    .pclk, .presetn, .apb_paddr, .apb_psel, .apb_penable, .apb_pwrite, .apb_pwdata,
    .apb_prdata (), .apb_pready (), .apb_pslverr (),
    .test_mode, .scan_en, .scan_in, .scan_out (),
    .bist_start, .bist_done (), .bist_fail ()
  );

  // Start in reset, from any state
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb
    if (!started)
      assume (!rst_n);

  // The property, for each detector, with the invariants that let k-induction close it
  // Mode states (msdd_mode): 0 IDLE, 1 DRAIN, 2 RUN, 3 RELEASE. BIST states (msdd_bist): 0 IDLE, 1 QUIET,
  // 2 ENABLE, 3 RUN, 4 FINISH, 5 DONE. Each invariant is asserted as well, so each is proved too.
  for (genvar d = 0; d < DETECTORS; d++) begin : g_check
    logic       hold;
    logic       request;
    logic       done_out;
    logic [2:0] state;
    logic       done;
    logic       busy;
    logic       stage;
    logic       released;

    if (d == 0) begin : g_0
      assign {hold, request, done_out} = {dut.u_det0.bist_hold, dut.u_det0.bist_request, dut.u_det0.bist_done};
      assign {state, done, busy} = {dut.u_det0.u_bist.state, dut.u_det0.u_bist.done, dut.u_det0.u_bist.busy};
      assign {stage, released} = {dut.u_det0.u_reset_sync.stage, dut.u_det0.u_reset_sync.released};
    end else if (d == 1) begin : g_1
      assign {hold, request, done_out} = {dut.u_det1.bist_hold, dut.u_det1.bist_request, dut.u_det1.bist_done};
      assign {state, done, busy} = {dut.u_det1.u_bist.state, dut.u_det1.u_bist.done, dut.u_det1.u_bist.busy};
      assign {stage, released} = {dut.u_det1.u_reset_sync.stage, dut.u_det1.u_reset_sync.released};
    end else if (d == 2) begin : g_2
      assign {hold, request, done_out} = {dut.u_det2.bist_hold, dut.u_det2.bist_request, dut.u_det2.bist_done};
      assign {state, done, busy} = {dut.u_det2.u_bist.state, dut.u_det2.u_bist.done, dut.u_det2.u_bist.busy};
      assign {stage, released} = {dut.u_det2.u_reset_sync.stage, dut.u_det2.u_reset_sync.released};
    end else begin : g_3
      assign {hold, request, done_out} = {dut.u_det3.bist_hold, dut.u_det3.bist_request, dut.u_det3.bist_done};
      assign {state, done, busy} = {dut.u_det3.u_bist.state, dut.u_det3.u_bist.done, dut.u_det3.u_bist.busy};
      assign {stage, released} = {dut.u_det3.u_reset_sync.stage, dut.u_det3.u_reset_sync.released};
    end

    always_comb begin
      if (started) begin
        // The property: the BIST hold is the request alone
        assert (hold == request);

        // The detector's reset synchronizer runs in step with the top's
        assert (stage == dut.u_core_reset.stage && released == dut.u_core_reset.released);
        // The BIST is busy only while the mode runs a session, and done only in its last state
        assert (!busy || dut.u_mode.state == 2'd2);
        assert (done == (state == 3'd5));
        assert (!done_out || !busy);
        // Between sessions, and while draining, the BIST rests with no request and no done
        if (dut.u_mode.state == 2'd0 || dut.u_mode.state == 2'd1)
          assert (!request && state == 3'd0 && !done && !done_out);

        // The cases that the property is about are reached: the BIST busy under its request, and walking
        cover (busy && hold);
        cover (state == 3'd3);
      end
    end
  end

  always_comb
    if (started)
      assert (dut.u_mode.bist_run == (dut.u_mode.state == 2'd2));

endmodule
