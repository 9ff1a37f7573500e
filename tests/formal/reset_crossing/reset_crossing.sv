// Reset crossings of the APB and core clocks

module reset_crossing
  import msdd_pkg::*;
(
  input  logic                            step,
  input  logic                            clk,
  input  logic                            pclk,
  input  logic                            rst_n,
  input  logic                            presetn,
  input  logic [11:0]                     apb_paddr,
  input  logic                            apb_psel,
  input  logic                            apb_penable,
  input  logic                            apb_pwrite,
  input  logic [31:0]                     apb_pwdata,
  input  logic                            bist_pin,
  input  logic                            ingest_open,
  input  logic                            ingest_discard,
  input  logic                            dispatch_idle,
  input  logic                            collect_busy,
  input  logic [3:0]                      queue_count,
  input  logic [3:0]                      held,
  input  logic                            top_done,
  input  logic [TOP_MACROS-1:0]           top_fail,
  input  logic [DETECTORS-1:0]            det_done,
  input  logic [DETECTORS*DET_MACROS-1:0] det_fail,
  input  logic [15:0]                     dropped,
  input  logic [15:0]                     accepted,
  input  logic [15:0]                     sent
);

  localparam logic [71:0] RESET_SET = {DOPPLER_BASE_RESET, DOPPLER_DELTA_RESET, FORGET_RESET};
  localparam logic [11:0] COMMIT_ADDR = 12'h010;

  // Resets
  logic core_rst_n;
  logic apb_rst_n;

  msdd_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .rst_sync_n (core_rst_n)
  );

  msdd_reset_sync u_apb_reset (
    .clk        (pclk),
    .rst_n      (presetn),
    .test_mode  (1'b0),
    .rst_sync_n (apb_rst_n)
  );

  // Crossing
  logic [31:0]           cfg_doppler_base;
  logic [31:0]           cfg_doppler_delta;
  logic [7:0]            cfg_forget;
  logic                  cfg_valid;
  logic                  apb_bist_start;
  logic                  core_idle;
  logic                  session;
  logic                  session_ended;
  logic [ALL_MACROS-1:0] bist_result;
  logic [15:0]           discarded;
  logic                  commit;
  logic                  bist_request;
  logic [31:0]           doppler_base;
  logic [31:0]           doppler_delta;
  logic [7:0]            forget;
  logic                  core_alive;
  logic                  commit_busy;
  logic                  commit_done;
  logic                  status_idle;
  logic                  status_core_ready;
  logic                  status_bist_busy;
  logic                  status_bist_done;
  logic [ALL_MACROS-1:0] status_result;
  logic [15:0]           status_dropped;
  logic [15:0]           status_discarded;
  logic [15:0]           status_accepted;
  logic [15:0]           status_sent;

  // Ports are connected by name, so that release 2.1's crossing, which also takes rst_n and presetn, fits as well.
  msdd_cdc u_cdc (
    .*,
    .bist_start (apb_bist_start),
    .idle       (core_idle),
    .bist_busy  (session),
    .bist_ended (session_ended),
    .result     (bist_result)
  );

  // APB slave and registers
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        reg_access;
  logic        reg_write;
  logic [11:0] reg_address;
  logic [31:0] reg_wdata;
  logic [31:0] reg_read_data;
  logic        reg_error;
  logic        reg_wait;

  msdd_apb u_apb (
    .pclk         (pclk),
    .rst_n        (apb_rst_n),
    .apb_paddr    (apb_paddr),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .access       (reg_access),
    .write        (reg_write),
    .address      (reg_address),
    .wdata        (reg_wdata),
    .read_data    (reg_read_data),
    .error        (reg_error),
    .wait_request (reg_wait)
  );

  msdd_regs u_regs (
    .pclk              (pclk),
    .rst_n             (apb_rst_n),
    .access            (reg_access),
    .write             (reg_write),
    .address           (reg_address),
    .wdata             (reg_wdata),
    .read_data         (reg_read_data),
    .error             (reg_error),
    .wait_request      (reg_wait),
    .response_error    (apb_pslverr),
    .doppler_base      (doppler_base),
    .doppler_delta     (doppler_delta),
    .forget            (forget),
    .commit            (commit),
    .bist_request      (bist_request),
    .core_alive        (core_alive),
    .commit_busy       (commit_busy),
    .commit_done       (commit_done),
    .status_idle       (status_idle),
    .status_core_ready (status_core_ready),
    .status_bist_busy  (status_bist_busy),
    .status_bist_done  (status_bist_done),
    .status_result     (status_result),
    .status_dropped    (status_dropped),
    .status_discarded  (status_discarded),
    .status_accepted   (status_accepted),
    .status_sent       (status_sent)
  );

  // BIST mode change
  logic hold;
  logic pin_low;

  msdd_sync u_bist_pin (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (~bist_pin),
    .q     (pin_low)
  );

  msdd_mode u_mode (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .pin_start      (~pin_low),
    .apb_start      (apb_bist_start),
    .ingest_open    (ingest_open),
    .ingest_discard (ingest_discard),
    .dispatch_idle  (dispatch_idle),
    .collect_busy   (collect_busy),
    .queue_count    (queue_count),
    .held           (held),
    .hold           (hold),
    .clear          (),
    .bist_run       (),
    .top_done       (top_done),
    .top_fail       (top_fail),
    .det_done       (det_done),
    .det_fail       (det_fail),
    .session        (session),
    .ended          (session_ended),
    .result         (bist_result),
    .bist_done      (),
    .bist_fail      (),
    .discarded      (discarded)
  );

  assign core_idle = !session && !ingest_open && queue_count == 4'd0 && held == 4'd0
                     && dispatch_idle && !collect_busy;

  // Values one and two steps back
  // Every flop below is clocked by step, which the job file turns into the formal step itself, so these flops load
  // in every step while the design's flops load only at their own clock's edges.
  logic        started = 1'b0;
  logic        clk_past;
  logic        pclk_past;
  logic        rst_n_past = 1'b0;
  logic        rst_n_past2 = 1'b0;
  logic        presetn_past = 1'b0;
  logic        presetn_past2 = 1'b0;
  logic [11:0] paddr_past;
  logic        psel_past;
  logic        penable_past;
  logic        pwrite_past;
  logic [31:0] pwdata_past;
  logic        pready_past;
  logic        pslverr_past;
  logic [89:0] core_inputs;
  logic [89:0] core_inputs_past;
  logic        commit_past = 1'b0;
  logic        commit_past2 = 1'b0;
  logic        take_past = 1'b0;
  logic        take_past2 = 1'b0;
  logic        start_past = 1'b0;
  logic        start_past2 = 1'b0;

  assign core_inputs = {ingest_open, ingest_discard, dispatch_idle, collect_busy, queue_count, held, top_done,
                        top_fail, det_done, det_fail, dropped, accepted, sent};

  always_ff @(posedge step) begin
    started <= 1'b1;
    clk_past <= clk;
    pclk_past <= pclk;
    rst_n_past <= rst_n;
    rst_n_past2 <= rst_n_past;
    presetn_past <= presetn;
    presetn_past2 <= presetn_past;
    {paddr_past, psel_past, penable_past, pwrite_past, pwdata_past} <=
      {apb_paddr, apb_psel, apb_penable, apb_pwrite, apb_pwdata};
    pready_past <= apb_pready;
    pslverr_past <= apb_pslverr;
    core_inputs_past <= core_inputs;
    commit_past <= commit;
    commit_past2 <= commit_past;
    take_past <= u_cdc.cfg_take;
    take_past2 <= take_past;
    start_past <= apb_bist_start;
    start_past2 <= start_past;
  end

  logic clk_rise;
  logic pclk_rise;

  assign clk_rise = clk && !clk_past;
  assign pclk_rise = pclk && !pclk_past;

  // Clocks
  // clk at 153.6 MHz toggles in every step, so a step is 3.26 ns. pclk at 50 MHz or less holds each level for three
  // steps or more, with any phase, and may stop for any time.
  logic [1:0] pclk_steps;

  always_ff @(posedge step)
    pclk_steps <= pclk != pclk_past ? 2'd1 : pclk_steps == 2'd3 ? 2'd3 : pclk_steps + 2'd1;

  always_comb
    if (started) begin
      assume (clk != clk_past);
      assume (pclk == pclk_past || pclk_steps == 2'd3);
    end

  // Resets
  // Both start low and may fall in any step. rst_n rises after four clk and four pclk edges inside it, presetn
  // after two pclk edges.
  logic [2:0] rst_clk_edges = 3'd0;
  logic [2:0] rst_pclk_edges = 3'd0;
  logic [1:0] presetn_edges = 2'd0;

  always_ff @(posedge step) begin
    if (rst_n) begin
      rst_clk_edges <= 3'd0;
      rst_pclk_edges <= 3'd0;
    end else begin
      if (clk_rise && !rst_n_past && rst_clk_edges != 3'd4)
        rst_clk_edges <= rst_clk_edges + 3'd1;
      if (pclk_rise && !rst_n_past && rst_pclk_edges != 3'd4)
        rst_pclk_edges <= rst_pclk_edges + 3'd1;
    end
    if (presetn)
      presetn_edges <= 2'd0;
    else if (pclk_rise && !presetn_past && presetn_edges != 2'd2)
      presetn_edges <= presetn_edges + 2'd1;
  end

  always_comb begin
    if (!started)
      assume (!rst_n && !presetn);
    if (started && rst_n && !rst_n_past)
      assume (rst_clk_edges == 3'd4 && rst_pclk_edges == 3'd4);
    if (started && presetn && !presetn_past)
      assume (presetn_edges == 2'd2);
  end

  // APB master
  // The bus changes at pclk edges alone, by the APB3 protocol. While presetn is low the master may also drop psel
  // and penable in any step, or go on as if it had no reset.
  always_comb
    if (started && (presetn || apb_psel || apb_penable)) begin
      if (!pclk_rise)
        assume ({apb_paddr, apb_psel, apb_penable, apb_pwrite, apb_pwdata} ==
                {paddr_past, psel_past, penable_past, pwrite_past, pwdata_past});
      else if (psel_past && !penable_past)
        assume (apb_psel && apb_penable && {apb_paddr, apb_pwrite, apb_pwdata} ==
                {paddr_past, pwrite_past, pwdata_past});
      else if (psel_past && !pready_past)
        assume ({apb_paddr, apb_psel, apb_penable, apb_pwrite, apb_pwdata} ==
                {paddr_past, psel_past, penable_past, pwrite_past, pwdata_past});
      else
        assume (!apb_penable);
    end

  // Core side
  // These inputs come from core registers, so they change at clk edges alone. The BIST pin is free.
  always_comb
    if (started && !clk_rise)
      assume (core_inputs == core_inputs_past);

`ifdef PACED
  // Paced covers
  // The cover task runs pclk at its fastest, in a fixed period of six steps, and holds the core's inputs and the
  // BIST pin, which narrows the search to traces that the proof allows too.
  logic bist_pin_past;

  always_ff @(posedge step)
    bist_pin_past <= bist_pin;

  always_comb
    if (started) begin
      assume ((pclk != pclk_past) == (pclk_steps == 2'd3));
      assume (core_inputs == core_inputs_past && bist_pin == bist_pin_past);
    end
`endif

  // Sets
  logic [71:0] register_set;
  logic [71:0] committed_set;
  logic [71:0] core_set;

  assign register_set = {doppler_base, doppler_delta, forget};
  assign committed_set = {u_cdc.committed_base, u_cdc.committed_delta, u_cdc.committed_forget};
  assign core_set = {cfg_doppler_base, cfg_doppler_delta, cfg_forget};

  // Whole sets at the core
  // ghost is any set, fixed for the run, and ghost_seen records that the registers held it at a pclk edge where a
  // COMMIT acted. A COMMIT whose strobe changed in the step before the edge counts as acting.
  logic [71:0] ghost;
  logic        ghost_seen;
  logic        ghost_seen_now;
  logic        ghost_commit_past;
  logic        ghost_commit_past2;

  always_ff @(posedge step) begin
    ghost <= ghost;
    ghost_commit_past <= commit && register_set == ghost;
    ghost_commit_past2 <= ghost_commit_past;
    ghost_seen <= started && ghost_seen_now;
  end

  assign ghost_seen_now = ghost_seen || (pclk_rise && (ghost_commit_past || ghost_commit_past2));

  always_comb
    if (started)
      whole_set: assert (core_set == RESET_SET || core_set != ghost || ghost_seen_now);

  // BIST hold
  always_comb
    if (started)
      hold_state: assert (hold == (u_mode.state != 2'd0));

  // COMMIT writes
  // model is the committed set as the interface document gives it: the set of the last COMMIT write that ended
  // with apb_pslverr = 0, or the reset-value set once presetn has fallen. From the end of each COMMIT write until
  // a later COMMIT acts or presetn falls, the committed set must equal it, and so must the next set that the core
  // applies.
  logic        commit_end;
  logic        commit_acts;
  logic        core_applies;
  logic [71:0] model = RESET_SET;
  logic [71:0] model_now;
  logic        tracking = 1'b0;
  logic        tracked_error;
  logic        commit_window;

  assign commit_end = pclk_rise && psel_past && penable_past && pready_past && pwrite_past &&
                      paddr_past == COMMIT_ADDR && pwdata_past[0];
  assign commit_acts = pclk_rise && (commit_past || commit_past2);
  assign core_applies = clk_rise && take_past && core_rst_n;
  assign model_now = !presetn ? RESET_SET : commit_end && !pslverr_past ? register_set : model;
  assign commit_window = presetn && tracking && !commit_acts;

  always_ff @(posedge step) begin
    model <= model_now;
    tracking <= presetn && (commit_end || (commit_window && !core_applies));
    if (commit_end)
      tracked_error <= pslverr_past;
  end

  always_comb
    if (started) begin
      if (presetn && commit_end)
        commit_whole: assert (committed_set == model_now);
      if (commit_window)
        commit_kept: assert (committed_set == model_now);
      if (commit_window && core_applies)
        commit_applied: assert (core_set == model_now);
    end

  // Covers
  always_comb
    if (started) begin
      set_reaches_core: cover (core_applies && ghost_seen && core_set == ghost && ghost != RESET_SET);
      commit_applied_ok: cover (commit_window && !tracked_error && core_applies && model != RESET_SET);
      commit_applied_error: cover (commit_window && tracked_error && core_applies);
      session_over_apb: cover (u_mode.state == 2'd1 && u_mode.hold && !u_mode.pin_session);
      presetn_at_take: cover (clk_rise && !presetn_past && presetn_past2 && take_past2);
      presetn_at_start: cover (clk_rise && !presetn_past && presetn_past2 && start_past2);
      rst_n_at_commit: cover (pclk_rise && !rst_n_past && rst_n_past2 && commit_past2);
    end

`ifdef CDC_INVARIANTS
  // Invariants of the tracked crossing
  // They name registers that release 2.1's crossing does not have, so its check leaves them out. Each is asserted,
  // so each is proved with the properties.
  logic       commit_on_bus;
  logic       commit_acted;
  logic       committed_ok;
  logic       request;
  logic       ack_sync;
  logic [6:0] handshake;
  logic       core_seen_stage;
  logic       apb_alive;
  logic       resend;
  logic       apb_up;

  assign commit_on_bus = apb_psel && apb_penable && apb_pwrite && apb_paddr == COMMIT_ADDR && apb_pwdata[0];
  assign commit_acted = apb_pready && !apb_pslverr && commit_on_bus;
  assign committed_ok = committed_set == RESET_SET || committed_set != ghost || ghost_seen_now;
  assign handshake = {u_cdc.cfg_req, u_cdc.u_cfg_req_sync.stage, u_cdc.cfg_req_sync, u_cdc.cfg_ack,
                      u_cdc.u_cfg_ack_sync.stage, u_cdc.cfg_ack_sync, u_cdc.cfg_ack_late};
  assign request = u_cdc.cfg_req;
  assign ack_sync = u_cdc.cfg_ack_sync;
  assign core_seen_stage = u_cdc.core_seen_stage;
  assign apb_alive = u_cdc.apb_alive;
  assign resend = u_cdc.resend;
  assign apb_up = u_cdc.apb_up;

  always_comb
    if (started) begin
      // Reset synchronizers
      assert (presetn || (!apb_rst_n && !u_apb_reset.stage));
      assert (!apb_rst_n || u_apb_reset.stage);
      assert (rst_n || (!core_rst_n && !u_core_reset.stage));
      assert (!core_rst_n || u_core_reset.stage);
      assert (core_rst_n || !u_cdc.core_up);
      assert (apb_rst_n || !apb_up);

      // Each side's view of the other's reset
      if (!rst_n && rst_pclk_edges >= 3'd2)
        assert (!core_seen_stage && !handshake[2]);
      if (!rst_n && rst_pclk_edges >= 3'd3)
        assert (!core_alive && !handshake[1]);
      if (!rst_n && rst_pclk_edges == 3'd4)
        assert (resend && !handshake[0]);
      if (rst_n && core_alive)
        assert (core_seen_stage && core_rst_n && u_cdc.core_up);
      if (!presetn && presetn_edges == 2'd2)
        assert (!u_cdc.u_apb_seen.stage && !apb_alive);

      // APB slave
      assert (!apb_pready || (apb_psel && apb_penable));
      assert (!apb_pslverr || apb_pready);
      if (!apb_rst_n)
        assert (model_now == RESET_SET && (!presetn || !tracking));
      if (apb_rst_n && !apb_up)
        assert (resend && !request && !apb_pready && register_set == RESET_SET && handshake[2:0] == 3'd0 &&
                model_now == RESET_SET && !tracking);

      // Request and acknowledge
      assert (!(request && handshake[0]));
      if ((!presetn && presetn_edges == 2'd2) || (presetn && !apb_rst_n) || (apb_rst_n && !apb_up))
        assert (handshake == 7'd0);
      if (apb_rst_n && !request && !ack_sync)
        assert (handshake[5:2] == 4'd0);
      if (request && rst_n)
        assert ((!handshake[4] || handshake[5]) && (!handshake[3] || handshake[4]) &&
                (!handshake[2] || handshake[3]) && (!handshake[1] || handshake[2]));
      if (!request && ack_sync)
        assert ((!handshake[5] || handshake[4]) && (!handshake[4] || handshake[3]) &&
                (!handshake[3] || handshake[2]));
      if (request && handshake[3])
        assert (apb_alive);

      // Committed set
      if (apb_rst_n && apb_up)
        assert (committed_ok);
      if (handshake[6:4] != 3'd0)
        assert (committed_ok);
      if (commit_acted)
        assert (committed_set == register_set && (register_set != ghost || ghost_seen_now));
      if (apb_rst_n && apb_up && !commit_acted)
        assert (committed_set == model_now);
      if (commit_window)
        assert (apb_rst_n && apb_up && !commit_acted);
    end
`endif

endmodule
