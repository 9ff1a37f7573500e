// The descriptor that a detector's result header loads, when the trace starts without a wait
//
// burst_desc is loaded from the sample buffer's descriptor at burst_start (msdd_detector) and read only by the
// result's header load at trace_start. Survivor 4 of the detector's mutant draw holds burst_start at 1 as
// burst_desc's enable, so that burst_desc reloads in every cycle and the header then loads the buffer's
// descriptor of the cycle before. This proof shows, in every state reached after a reset with every input of the
// detector free, that the buffer's descriptor stays equal to burst_desc from the cycle after burst_start to the
// end of the rerun's drain; so a header loaded in the first cycle of TRACE_WAIT, which follows the drain's last
// cycle, is the same with and without the mutant. A header loaded after a wait in TRACE_WAIT is not covered:
// see runs/mutants_release.rst.
//
// The SRAM macros are stubs whose outputs are free.

module burst_desc_proof
  import msdd_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        smp_valid,
  input  logic                        smp_first,
  input  logic                        smp_last,
  input  logic [WORD_W-1:0]           smp_data,
  input  logic [DESC_W-1:0]           smp_desc,
  input  logic                        res_grant,
  input  logic [PHASE_W-1:0]          cfg_doppler_base,
  input  logic [PHASE_W-1:0]          cfg_doppler_delta,
  input  logic [FORGET_W-1:0]         cfg_forget,
  input  logic                        bist_start,
  input  logic                        test_mode,
  input  logic                        scan_en,
  input  logic [DET_SCAN_CHAINS-1:0]  scan_in
);

  msdd_detector dut (
    .clk, .rst_n, .smp_valid, .smp_first, .smp_last, .smp_data, .smp_desc, .smp_free (),
    .res_req (), .res_grant, .res_valid (), .res_first (), .res_data (),
    .cfg_doppler_base, .cfg_doppler_delta, .cfg_forget,
    .bist_start, .bist_done (), .bist_fail (),
    .test_mode, .scan_en, .scan_in, .scan_out ()
  );

  // Start in reset, from any state
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb
    if (!started)
      assume (!rst_n);

  // Sequencer states (msdd_detector): 0 IDLE, 1 SEARCH_PRIME, 2 SEARCH_RUN, 3 SEARCH_DRAIN, 4 RERUN_SETUP,
  // 5 RERUN_PRIME, 6 RERUN_RUN, 7 RERUN_DRAIN, 8 TRACE_WAIT, 9 TRACE_RUN, 10 FLUSH
  logic [3:0] state;
  logic       working;
  logic       loaded;

  assign state = dut.state;
  assign working = state >= 4'd1 && state <= 4'd7;
  assign loaded = working && !(state == 4'd1 && dut.phase == 4'd0);

  // The cycle before, for the header load
  logic              was_draining;
  logic [DESC_W-1:0] last_buffer_desc;

  always_ff @(posedge clk) begin
    was_draining <= state == 4'd7;
    last_buffer_desc <= dut.buffer_desc;
  end

  always_comb begin
    if (started) begin
      // The property: a header load straight after the drain sees the same descriptor either way
      if (dut.trace_start && was_draining)
        assert (last_buffer_desc == dut.burst_desc);

      // The invariants that let k-induction close it, each proved as well: the searched buffer stays full
      // and its descriptor stays burst_desc's while the burst is worked on; the search's prime counts to 3
      if (working)
        assert (dut.u_buffer.full[dut.u_buffer.search_select]);
      if (loaded)
        assert (dut.buffer_desc == dut.burst_desc);
      if (state == 4'd1)
        assert (dut.phase <= 4'd3);
      assert (state <= 4'd10);
    end
  end

  // The start of a burst is reached, with its descriptor taken
  always_comb
    if (started)
      cover (loaded && state == 4'd2);

endmodule
