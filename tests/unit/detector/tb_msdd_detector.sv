// Detector unit testbench

`timescale 1ns / 1ps

module tb_msdd_detector;
  import msdd_pkg::*;

  localparam int BURST_WORDS = 4 + SYMBOLS;
  localparam int MAX_BURSTS = 128;
  localparam int LATENCY_LIMIT = 8192 / ENGINES + 2400;

  logic                       clk = 1'b0;
  logic                       rst_n = 1'b0;
  logic                       smp_valid = 1'b0;
  logic                       smp_first = 1'b0;
  logic                       smp_last = 1'b0;
  logic [WORD_W-1:0]          smp_data = '0;
  logic [DESC_W-1:0]          smp_desc = '0;
  logic                       smp_free;
  logic                       res_req;
  logic                       res_grant = 1'b0;
  logic                       res_valid;
  logic                       res_first;
  logic [WORD_W-1:0]          res_data;
  logic [PHASE_W-1:0]         cfg_doppler_base = '0;
  logic [PHASE_W-1:0]         cfg_doppler_delta = '0;
  logic [FORGET_W-1:0]        cfg_forget = '0;
  logic                       bist_start = 1'b0;
  logic                       bist_done;
  logic [DET_MACROS-1:0]      bist_fail;
  logic [DET_SCAN_CHAINS-1:0] scan_out;

  always #3.255 clk = ~clk;

  msdd_detector u_dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .smp_valid         (smp_valid),
    .smp_first         (smp_first),
    .smp_last          (smp_last),
    .smp_data          (smp_data),
    .smp_desc          (smp_desc),
    .smp_free          (smp_free),
    .res_req           (res_req),
    .res_grant         (res_grant),
    .res_valid         (res_valid),
    .res_first         (res_first),
    .res_data          (res_data),
    .cfg_doppler_base  (cfg_doppler_base),
    .cfg_doppler_delta (cfg_doppler_delta),
    .cfg_forget        (cfg_forget),
    .bist_start        (bist_start),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail),
    .test_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           ('0),
    .scan_out          (scan_out)
  );

  // Vectors from the reference model
  logic [WORD_W-1:0] burst_words [1 + MAX_BURSTS * BURST_WORDS];
  logic [WORD_W-1:0] expected_words [MAX_BURSTS * RESULT_WORDS];
  int                bursts;
  int                gap_percent;
  int                grant_delay_max;
  int                bist_after;
  bit                serial;
  int                seed;
  string             vector_path;

  // Run state shared by the processes below
  longint cycle = 0;
  longint last_sample_cycle [MAX_BURSTS];
  int     expected_queue [$];
  int     sent = 0;
  int     checked = 0;
  int     discarded = 0;
  int     errors = 0;
  int     passed = 0;
  int     configured = 0;
  int     worst_latency = 0;
  longint previous_ready = 0;
  bit     bist_active = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic int word_index(int burst, int word);
    return 1 + burst * BURST_WORDS + word;
  endfunction

  task automatic apply_config(int burst);
    cfg_doppler_base <= burst_words[word_index(burst, 0)];
    cfg_doppler_delta <= burst_words[word_index(burst, 1)];
    cfg_forget <= burst_words[word_index(burst, 2)][FORGET_W-1:0];
  endtask

  // Send each burst when the instance has room, with optional gaps
  task automatic send_burst(int burst);
    int word = 0;

    while (word < SYMBOLS) begin
      @(posedge clk);
      if (word > 0 && $urandom_range(99) < gap_percent) begin
        smp_valid <= 1'b0;
        smp_first <= 1'b0;
        smp_last <= 1'b0;
      end else begin
        smp_valid <= 1'b1;
        smp_first <= word == 0;
        smp_last <= word == SYMBOLS - 1;
        smp_data <= burst_words[word_index(burst, 4 + word)];
        smp_desc <= word == 0 ? burst_words[word_index(burst, 3)][DESC_W-1:0] : 'x;
        word++;
      end
    end
    @(posedge clk);
    smp_valid <= 1'b0;
    smp_first <= 1'b0;
    smp_last <= 1'b0;
    smp_data <= 'x;
    last_sample_cycle[burst] = cycle - 1;
  endtask

  initial begin : driver
    if (!$value$plusargs("vectors=%s", vector_path)) vector_path = "build/det/v1";
    $readmemh({vector_path, "/bursts.hex"}, burst_words);
    $readmemh({vector_path, "/expected.hex"}, expected_words);
    bursts = burst_words[0];
    if (!$value$plusargs("gaps=%d", gap_percent)) gap_percent = 0;
    if (!$value$plusargs("grant_delay=%d", grant_delay_max)) grant_delay_max = 12;
    if (!$value$plusargs("bist_after=%d", bist_after)) bist_after = -1;
    serial = $test$plusargs("serial");
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    $display("tb: %0d bursts from %s, ENGINES = %0d, gaps %0d%%", bursts, vector_path, ENGINES, gap_percent);

    apply_config(0);
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;

    for (int burst = 0; burst < bursts; burst++) begin
      // Wait for room; the sender never looks within 8 cycles of a last word
      repeat (8) @(posedge clk);
      while (!smp_free || bist_active || serial && expected_queue.size() > 0) @(posedge clk);
      expected_queue.push_back(burst);
      send_burst(burst);
      sent++;
      $display("tb: cycle %0d, burst %0d loaded", cycle, burst);
      if (burst == bist_after) begin
        run_bist();
      end
    end
  end

  // Move the configuration on once the previous burst has copied its own
  always @(posedge clk) begin
    if (rst_n && u_dut.burst_start) begin
      configured++;
      if (configured < bursts) begin
        apply_config(configured);
      end
    end
  end

  // Abort mid-search with a BIST session; the bursts held are discarded
  task automatic run_bist();
    bist_active = 1'b1;
    wait (u_dut.state == u_dut.SEARCH_RUN);
    repeat (300) @(posedge clk);
    while (u_dut.u_result.sending || res_req) @(posedge clk);
    $display("tb: cycle %0d, BIST start with %0d bursts held", cycle, expected_queue.size());
    bist_start <= 1'b1;
    @(posedge clk);
    @(posedge clk);
    if (smp_free || res_req) begin
      $error("smp_free or res_req still high after the BIST start");
      errors++;
    end
    wait (bist_done);
    @(posedge clk);
    bist_start <= 1'b0;
    discarded += expected_queue.size();
    expected_queue.delete();
    repeat (4) @(posedge clk);
    if (!smp_free) begin
      $error("smp_free low after the BIST session");
      errors++;
    end
    $display("tb: cycle %0d, BIST done, fail %b", cycle, bist_fail);
    configured = sent;
    apply_config(sent);
    bist_active = 1'b0;
  endtask

  // Grant a request after a random delay
  longint request_cycle;
  longint grant_cycle;

  initial begin : granter
    forever begin
      @(posedge clk);
      if (res_req && !res_grant && !bist_start) begin
        request_cycle = cycle;
        repeat ($urandom_range(grant_delay_max)) @(posedge clk);
        if (bist_start) continue;
        res_grant <= 1'b1;
        grant_cycle = cycle + 1;
        @(posedge clk);
        res_grant <= 1'b0;
        @(posedge clk);
        if (res_req) begin
          $error("res_req still high the cycle after the grant");
          errors++;
        end
      end
    end
  end

  // Track when each burst becomes ready
  logic res_req_seen = 1'b0;

  always @(posedge clk) begin
    res_req_seen <= res_req;
    if (res_req && !res_req_seen && expected_queue.size() > 0) begin
      automatic int burst = expected_queue[0];
      automatic int latency = int'(cycle - (last_sample_cycle[burst] > previous_ready ? last_sample_cycle[burst] : previous_ready));
      previous_ready = cycle;
      if (latency > worst_latency) worst_latency = latency;
      $display("tb: cycle %0d, burst %0d ready %0d cycles after its last sample or the previous result", cycle, burst, latency);
      if (latency > LATENCY_LIMIT) begin
        $error("burst %0d latency %0d over %0d", burst, latency, LATENCY_LIMIT);
        errors++;
      end
    end
  end

  // Check every result word against the model
  int word_count = 0;
  logic [WORD_W-1:0] result [RESULT_WORDS];

  always @(posedge clk) begin
    if (!res_valid && (res_first || res_data != '0)) begin
      $error("result bus not idle");
      errors++;
    end
    if (res_valid) begin
      if ((word_count == 0) != res_first) begin
        $error("res_first on word %0d", word_count);
        errors++;
      end
      if (word_count == 0 && (cycle - grant_cycle < 1 || cycle - grant_cycle > 4)) begin
        $error("header %0d cycles after the grant", cycle - grant_cycle);
        errors++;
      end
      result[word_count] = res_data;
      word_count++;
      if (word_count == RESULT_WORDS) begin
        automatic int burst = expected_queue.pop_front();
        automatic int mismatches = 0;
        for (int w = 0; w < RESULT_WORDS; w++) begin
          if (result[w] !== expected_words[burst * RESULT_WORDS + w]) mismatches++;
        end
        if (mismatches > 0) begin
          $error("burst %0d: %0d of 9 words differ, header %h expected %h", burst, mismatches,
                 result[0], expected_words[burst * RESULT_WORDS]);
          errors++;
        end else begin
          $display("tb: cycle %0d, burst %0d matches the model (header %h)", cycle, burst, result[0]);
          passed++;
        end
        checked++;
        word_count = 0;
      end
    end else if (word_count != 0) begin
      $error("result words not consecutive");
      errors++;
      word_count = 0;
    end
  end

  // Measure the steps of each burst
  longint state_enter;
  logic [3:0] state_seen = '0;

  always @(posedge clk) begin
    if (u_dut.state != state_seen) begin
      if (state_seen == u_dut.SEARCH_RUN || state_seen == u_dut.RERUN_RUN || state_seen == u_dut.TRACE_RUN
          || state_seen == u_dut.SEARCH_DRAIN || state_seen == u_dut.RERUN_DRAIN) begin
        $display("tb: cycle %0d, %s took %0d cycles", cycle, state_name(state_seen), cycle - state_enter);
      end
      state_seen <= u_dut.state;
      state_enter <= cycle;
    end
  end

  function automatic string state_name(logic [3:0] value);
    case (value)
      u_dut.SEARCH_RUN: return "SEARCH";
      u_dut.SEARCH_DRAIN: return "search drain";
      u_dut.RERUN_RUN: return "RERUN";
      u_dut.RERUN_DRAIN: return "rerun drain";
      u_dut.TRACE_RUN: return "TRACE";
      default: return "other";
    endcase
  endfunction

  // Check the port rules on every cycle
  logic [1:0] first_seen = '0;

  always @(posedge clk) begin
    first_seen <= {first_seen[0], smp_valid & smp_first};
    if (rst_n && cycle > 8 && $isunknown({smp_free, res_req, res_valid, res_first, res_data, bist_done, bist_fail})) begin
      $error("unknown control output after reset");
      errors++;
    end
    if (first_seen[1] && smp_free) begin
      $error("smp_free still high two cycles after a first word");
      errors++;
    end
    if ((u_dut.bist_busy || u_dut.bist_en) && (u_dut.buffer_request || u_dut.traceback_request)) begin
      $error("functional memory request while the BIST owns the macros");
      errors++;
    end
  end

  // Print the totals of every hypothesis
  bit show_totals;

  initial show_totals = $test$plusargs("totals");

  always @(posedge clk) begin
    if (show_totals && u_dut.u_best.total_valid) begin
      for (int engine = 0; engine < ENGINES; engine++) begin
        $display("tb: total %0d %0d", u_dut.u_best.round * ENGINES + engine,
                 $signed(u_dut.totals[engine * TOTAL_W +: TOTAL_W]));
      end
    end
  end

  // Finish when every burst is accounted for
  initial begin : finish
    wait (rst_n);
    wait (bursts > 0 && checked + discarded == bursts);
    repeat (20) @(posedge clk);
    $display("tb: worst latency %0d cycles (limit %0d)", worst_latency, LATENCY_LIMIT);
    $display("tb: %0d bursts discarded by BIST", discarded);
    $display("%0d passed, %0d failed", passed, errors);
    if (errors > 0) $fatal(1, "detector unit bench failed");
    $finish;
  end

  initial begin : timeout
    #(6.51 * 20000 * (MAX_BURSTS + 2));
    $fatal(1, "time-out");
  end

endmodule
