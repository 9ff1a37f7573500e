// Detector instance

module msdd_detector
  import msdd_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        smp_valid,
  input  logic                        smp_first,
  input  logic                        smp_last,
  input  logic [WORD_W-1:0]           smp_data,
  input  logic [DESC_W-1:0]           smp_desc,
  output logic                        smp_free,
  output logic                        res_req,
  input  logic                        res_grant,
  output logic                        res_valid,
  output logic                        res_first,
  output logic [WORD_W-1:0]           res_data,
  input  logic [PHASE_W-1:0]          cfg_doppler_base,
  input  logic [PHASE_W-1:0]          cfg_doppler_delta,
  input  logic [FORGET_W-1:0]         cfg_forget,
  input  logic                        bist_start,
  output logic                        bist_done,
  output logic [DET_MACROS-1:0]       bist_fail,
  input  logic                        test_mode,
  input  logic                        scan_en,
  input  logic [DET_SCAN_CHAINS-1:0]  scan_in,
  output logic [DET_SCAN_CHAINS-1:0]  scan_out
);

  localparam int RUN_W = $clog2(PASSES * SYMBOLS * SLOTS_PER_ENGINE);
  localparam int SEARCH_CYCLES = PASSES * SYMBOLS * SLOTS_PER_ENGINE;
  localparam int RERUN_CYCLES = SYMBOLS * SLOTS_PER_ENGINE;
  localparam int FLUSH_CYCLES = 16;

  // Keep an engine clock on until the last valid flag has left the three
  // derotator and five engine stages, or it would reappear at the next start.
  localparam int DRAIN_CYCLES = 8;

  // Scan chains are stitched in layout
  assign scan_out = '0;

  // Reset
  logic rst_sync_n;

  msdd_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_sync_n)
  );

  // Port registers
  logic                 sample_valid;
  logic                 sample_first;
  logic                 sample_last;
  logic [WORD_W-1:0]    sample_data;
  logic [DESC_W-1:0]    sample_desc;
  logic                 bist_request;

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      sample_valid <= 1'b0;
      sample_first <= 1'b0;
      sample_last <= 1'b0;
      bist_request <= 1'b0;
    end else begin
      sample_valid <= smp_valid;
      sample_first <= smp_first;
      sample_last <= smp_last;
      bist_request <= bist_start;
    end
  end

  always_ff @(posedge clk) begin
    sample_data <= smp_data;
    sample_desc <= smp_desc;
  end

  // Burst sequencer
  typedef enum logic [3:0] {
    IDLE,
    SEARCH_PRIME,
    SEARCH_RUN,
    SEARCH_DRAIN,
    RERUN_SETUP,
    RERUN_PRIME,
    RERUN_RUN,
    RERUN_DRAIN,
    TRACE_WAIT,
    TRACE_RUN,
    FLUSH
  } sequence_t;

  sequence_t       state;
  sequence_t       state_next;
  logic [3:0]      phase;
  logic [RUN_W-1:0] run_count;
  logic            bist_busy;
  logic            bist_hold;
  logic            burst_ready;
  logic            best_done;
  logic            survivors_written;
  logic            trace_done;
  logic            result_busy;
  logic            run;
  logic            prime;
  logic [2:0]      slot;
  logic [7:0]      step;

  assign bist_hold = bist_request | bist_busy;
  assign run = state == SEARCH_RUN || state == RERUN_RUN;
  assign prime = state == SEARCH_PRIME || state == RERUN_PRIME;
  assign slot = run_count[2:0];
  assign step = run_count[10:3];

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (burst_ready && !bist_hold) begin
          state_next = SEARCH_PRIME;
        end
      end
      SEARCH_PRIME: begin
        if (phase == 4'd3) begin
          state_next = SEARCH_RUN;
        end
      end
      SEARCH_RUN: begin
        if (run_count == RUN_W'(SEARCH_CYCLES - 1)) begin
          state_next = SEARCH_DRAIN;
        end
      end
      SEARCH_DRAIN: begin
        if (best_done) begin
          state_next = RERUN_SETUP;
        end
      end
      RERUN_SETUP: begin
        if (phase == 4'd5) begin
          state_next = RERUN_PRIME;
        end
      end
      RERUN_PRIME: begin
        if (phase == 4'd3) begin
          state_next = RERUN_RUN;
        end
      end
      RERUN_RUN: begin
        if (run_count == RUN_W'(RERUN_CYCLES - 1)) begin
          state_next = RERUN_DRAIN;
        end
      end
      RERUN_DRAIN: begin
        if (survivors_written && phase == 4'(DRAIN_CYCLES - 1)) begin
          state_next = TRACE_WAIT;
        end
      end
      TRACE_WAIT: begin
        if (!result_busy) begin
          state_next = TRACE_RUN;
        end
      end
      TRACE_RUN: begin
        if (trace_done) begin
          state_next = IDLE;
        end
      end
      default: begin
        if (phase == 4'(FLUSH_CYCLES - 1)) begin
          state_next = IDLE;
        end
      end
    endcase

    // Abort on a BIST request; the engines still run a flush so that no
    // stale valid flag is left behind their clock gates.
    if (bist_request && state != IDLE && state != FLUSH) begin
      state_next = FLUSH;
    end
  end

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      state <= IDLE;
      phase <= '0;
      run_count <= '0;
    end else begin
      state <= state_next;
      if (state_next != state) begin
        phase <= state_next == RERUN_PRIME ? 4'd2 : 4'd0;
        run_count <= '0;
      end else begin
        phase <= phase + 1'b1;
        run_count <= run_count + 1'b1;
      end
    end
  end

  // Configuration and descriptor of the burst
  logic [PHASE_W-1:0]  doppler_base;
  logic [PHASE_W-1:0]  doppler_delta;
  logic [FORGET_W-1:0] forget;
  logic [DESC_W-1:0]   burst_desc;
  logic [DESC_W-1:0]   buffer_desc;
  logic                burst_start;

  assign burst_start = state == SEARCH_PRIME && phase == 4'd0;

  always_ff @(posedge clk) begin
    if (burst_start) begin
      doppler_base <= cfg_doppler_base;
      doppler_delta <= cfg_doppler_delta;
      forget <= cfg_forget;
      burst_desc <= buffer_desc;
    end
  end

  // Phase steps of slot 0, one per engine
  logic [HYP_W-1:0]   best_hypothesis;
  logic [PHASE_W-1:0] step_first [ENGINES];
  logic [PHASE_W-1:0] step_stride;
  logic [PHASE_W-1:0] pass_stride;
  logic [HYP_W-1:0]   rerun_bits;
  logic [PHASE_W-1:0] rerun_partial;
  logic [PHASE_W-1:0] rerun_addend;

  assign step_stride = state == SEARCH_RUN ? doppler_delta * ENGINES : '0;
  assign pass_stride = doppler_delta * (SLOTS_PER_ENGINE * ENGINES);

  // Build base + h * delta for the rerun, most significant bit of h first
  assign rerun_bits = best_hypothesis << phase;

  always_comb begin
    if (phase == 4'd0) begin
      rerun_partial = '0;
      rerun_addend = rerun_bits[HYP_W-1] ? doppler_delta : '0;
    end else if (phase == 4'd5) begin
      rerun_partial = step_first[0];
      rerun_addend = doppler_base;
    end else begin
      rerun_partial = step_first[0] << 1;
      rerun_addend = rerun_bits[HYP_W-1] ? doppler_delta : '0;
    end
  end

  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_step
    always_ff @(posedge clk) begin
      if (state == SEARCH_PRIME && phase == 4'd1) begin
        step_first[engine] <= doppler_base + doppler_delta * engine;
      end else if (state == SEARCH_RUN && step == 8'hFF && slot == 3'd0) begin
        step_first[engine] <= step_first[engine] + pass_stride;
      end else if (engine == 0 && state == RERUN_SETUP) begin
        step_first[engine] <= rerun_partial + rerun_addend;
      end
    end
  end

  // Sample buffer
  logic                       load_free;
  logic                       buffer_request;
  logic                       read_request;
  logic [7:0]                 read_address;
  logic                       sample_load;
  logic signed [SAMPLE_W-1:0] sample_re;
  logic signed [SAMPLE_W-1:0] sample_im;
  logic                       bist_en;
  logic                       bist_req;
  logic                       bist_write;
  logic [7:0]                 bist_addr;
  logic [WORD_W-1:0]          bist_wdata;
  logic [2*WORD_W-1:0]        buffer_rdata;
  logic [15:0]                survivor_rdata;

  // Read the next sample at slot 6, four cycles ahead of its first multiply
  assign read_request = run && slot == 3'd6 || prime && phase == 4'd2;
  assign read_address = run ? step + 1'b1 : '0;
  assign sample_load = run && slot == 3'd1;

  msdd_buffer u_buffer (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .clear         (bist_request),
    .hold          (bist_hold),
    .load_valid    (sample_valid),
    .load_first    (sample_first),
    .load_last     (sample_last),
    .load_data     (sample_data),
    .load_desc     (sample_desc),
    .load_free     (load_free),
    .burst_ready   (burst_ready),
    .burst_desc    (buffer_desc),
    .burst_release (state == RERUN_DRAIN && state_next == TRACE_WAIT),
    .read_request  (read_request),
    .read_address  (read_address),
    .sample_load   (sample_load),
    .sample_re     (sample_re),
    .sample_im     (sample_im),
    .mem_request   (buffer_request),
    .bist_en       (bist_en),
    .bist_req      (bist_req),
    .bist_write    (bist_write),
    .bist_addr     (bist_addr),
    .bist_wdata    (bist_wdata),
    .bist_rdata    (buffer_rdata)
  );

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      smp_free <= 1'b0;
    end else begin
      smp_free <= load_free & ~bist_hold;
    end
  end

  // Engines, each behind its own clock gate
  logic                       nco_valid;
  logic                       nco_first;
  logic                       nco_last;
  logic                       nco_load;
  logic [ENGINES-1:0]         engine_enable;
  logic [ENGINES-1:0]         total_valid;
  logic [ENGINES*TOTAL_W-1:0] totals;
  logic                       survivor_valid;
  logic                       survivor_last;
  logic [STATES-1:0]          survivor;
  logic [2:0]                 survivor_state;

  assign nco_valid = run;
  assign nco_first = run && step == 8'h00;
  assign nco_last = run && step == 8'hFF;
  assign nco_load = run && slot == 3'd7 || prime && phase == 4'd3;

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      engine_enable <= '0;
    end else begin
      for (int engine = 0; engine < ENGINES; engine++) begin
        case (state_next)
          SEARCH_PRIME, SEARCH_RUN, SEARCH_DRAIN, FLUSH: engine_enable[engine] <= 1'b1;
          RERUN_SETUP, RERUN_PRIME, RERUN_RUN, RERUN_DRAIN: engine_enable[engine] <= engine == 0;
          default: engine_enable[engine] <= 1'b0;
        endcase
      end
    end
  end

  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_engine
    logic                        engine_clk;
    logic                        derotated_valid;
    logic                        derotated_first;
    logic                        derotated_last;
    logic signed [DEROT_W-1:0]   derotated_re;
    logic signed [DEROT_W-1:0]   derotated_im;
    logic                        engine_survivor_valid;
    logic                        engine_survivor_last;
    logic [STATES-1:0]           engine_survivor;
    logic [2:0]                  engine_best_state;

    msdd_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (engine_enable[engine]),
      .scan_en   (scan_en),
      .gated_clk (engine_clk)
    );

    msdd_nco u_nco (
      .clk         (engine_clk),
      .rst_n       (rst_sync_n),
      .step_load   (nco_load),
      .step_first  (step_first[engine]),
      .step_stride (step_stride),
      .in_valid    (nco_valid),
      .in_first    (nco_first),
      .in_last     (nco_last),
      .sample_re   (sample_re),
      .sample_im   (sample_im),
      .out_valid   (derotated_valid),
      .out_first   (derotated_first),
      .out_last    (derotated_last),
      .out_re      (derotated_re),
      .out_im      (derotated_im)
    );

    msdd_engine u_engine (
      .clk            (engine_clk),
      .rst_n          (rst_sync_n),
      .forget         (forget),
      .in_valid       (derotated_valid),
      .in_first       (derotated_first),
      .in_last        (derotated_last),
      .in_re          (derotated_re),
      .in_im          (derotated_im),
      .survivor_valid (engine_survivor_valid),
      .survivor_last  (engine_survivor_last),
      .survivor       (engine_survivor),
      .best_state     (engine_best_state),
      .total_valid    (total_valid[engine]),
      .total          (totals[engine*TOTAL_W +: TOTAL_W])
    );

    if (engine == 0) begin : g_rerun
      assign survivor_valid = engine_survivor_valid;
      assign survivor_last = engine_survivor_last;
      assign survivor = engine_survivor;
      assign survivor_state = engine_best_state;
    end
  end

  // Best total over all passes
  logic signed [TOTAL_W-1:0] best_total;

  msdd_best u_best (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .clear           (burst_start),
    .total_valid     (total_valid[0] && (state == SEARCH_RUN || state == SEARCH_DRAIN)),
    .totals          (totals),
    .done            (best_done),
    .best_hypothesis (best_hypothesis),
    .best_total      (best_total)
  );

  // Survivors and traceback
  logic traceback_request;
  logic bit_valid;
  logic bit_value;
  logic trace_start;

  assign trace_start = state == TRACE_WAIT && !result_busy;

  msdd_traceback u_traceback (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .clear          (bist_request),
    .hold           (bist_hold),
    .write_start    (state == RERUN_PRIME && phase == 4'd2),
    .survivor_valid (survivor_valid),
    .survivor_last  (survivor_last),
    .survivor       (survivor),
    .best_state     (survivor_state),
    .written        (survivors_written),
    .trace_start    (trace_start),
    .bit_valid      (bit_valid),
    .bit_value      (bit_value),
    .traced         (trace_done),
    .mem_request    (traceback_request),
    .bist_en        (bist_en),
    .bist_req       (bist_req),
    .bist_write     (bist_write),
    .bist_addr      (bist_addr),
    .bist_wdata     (bist_wdata[15:0]),
    .bist_rdata     (survivor_rdata)
  );

  // Result
  msdd_result u_result (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .clear       (bist_request),
    .header_load (trace_start),
    .desc        (burst_desc),
    .hypothesis  (best_hypothesis),
    .total       (best_total),
    .bit_valid   (bit_valid),
    .bit_value   (bit_value),
    .ready       (state == TRACE_RUN && trace_done),
    .busy        (result_busy),
    .res_grant   (res_grant),
    .res_req     (res_req),
    .res_valid   (res_valid),
    .res_first   (res_first),
    .res_data    (res_data)
  );

  // Memory BIST
  logic                  bist_session_done;
  logic [DET_MACROS-1:0] bist_session_fail;

  msdd_bist #(
    .MACROS (DET_MACROS),
    .NARROW (3'b100)
  ) u_bist (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .start      (bist_request),
    .mem_quiet  (~(buffer_request | traceback_request)),
    .busy       (bist_busy),
    .bist_en    (bist_en),
    .bist_req   (bist_req),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .rdata      ({16'h0000, survivor_rdata, buffer_rdata}),
    .done       (bist_session_done),
    .fail       (bist_session_fail)
  );

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      bist_done <= 1'b0;
      bist_fail <= '0;
    end else begin
      bist_done <= bist_session_done;
      bist_fail <= bist_session_fail;
    end
  end

endmodule
