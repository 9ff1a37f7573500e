// Testbench runs, included in msdd_tb

  // Wait for a number of results, reporting progress
  task automatic wait_results(input int count, input int limit, input string what);
    int waited = 0;
    int shown = finished.size();
    while (finished.size() < count && waited < limit) begin
      @(negedge clk);
      waited++;
      if (finished.size() != shown && finished.size() % 4 == 0)
        note($sformatf("%s: %0d of %0d results", what, finished.size(), count));
      shown = finished.size();
    end
    if (finished.size() < count) begin
      fail($sformatf("%s: %0d of %0d results after %0d cycles", what, finished.size(), count, limit));
      report_pending();
    end
  endtask

  // Wait until the sender reaches a word of the burst with a given order
  task automatic wait_word(input int order, input int word, input int limit);
    int waited = 0;
    while (!(opened > order + 1 || (opened == order + 1 && (west_word >= word || west_word < 0)))
           && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("sender did not reach word %0d of burst %0d", word, order));
  endtask

  task automatic wait_sender(input int order, input int limit);
    int waited = 0;
    while ((opened < order || west_word >= 0) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("sender still busy with burst %0d", opened - 1));
  endtask

  function automatic int burst_time(int count);
    return (count / 4 + 2) * (8192 / ENGINES + 2800);
  endfunction

  // Sustained workload: bursts offered back to back
  task automatic test_workload();
    int          count = 28;
    logic [15:0] baseline [4];
    longint      window;
    real         rate;

    void'($value$plusargs("bursts=%d", count));
    start_up(1'b0);
    read_counters(baseline);
    note($sformatf("offering %0d bursts back to back", count));
    // Window of the traffic, from the first burst offered to the last result out, for power and IR
    $display("FIGURE traffic_from_ns %0d", longint'($realtime));
    fork
      send_cases(0, count);
    join_none
    wait_results(count, burst_time(count), "workload");
    $display("FIGURE traffic_to_ns %0d", longint'($realtime));

    // Measure from the fourth result, when every instance has been busy
    window = finished[count - 1].out_cycle - finished[3].out_cycle;
    rate = (count - 4) * CORE_RATE / window;
    note($sformatf("%0d results in %0d cycles after the fourth", count - 4, window));
    $display("FIGURE bursts_per_s %0d", int'(rate));
    if (rate < THROUGHPUT_MIN)
      fail($sformatf("throughput %0.0f bursts/s, below %0.0f", rate, THROUGHPUT_MIN));
    note($sformatf("worst latency %0d cycles, %0d without contention", worst_latency, worst_uncontended));

    check_counters(baseline, 0, 0, count, count, "workload");
    wait_idle("workload");
  endtask

  // Bursts at the payload's peak rate, each meeting idle instances
  task automatic test_uncontended();
    int     count = 6;
    int     spacing = int'(CORE_RATE / THROUGHPUT_MIN);
    longint start;
    bit     complete;

    start_up(1'b0);
    note($sformatf("%0d bursts every %0d cycles", count, spacing));
    for (int n = 0; n < count; n++) begin
      start = cycle;
      send_burst((n * 5) % CASES, new_desc(), complete);
      if (n < count - 1)
        wait_cycles(int'(start + spacing - cycle));
    end
    wait_results(count, burst_time(4), "uncontended");
    foreach (finished[i]) begin
      note($sformatf("burst %h latency %0d cycles", finished[i].desc, finished[i].latency));
      if (!finished[i].uncontended)
        fail($sformatf("burst %h met contention at the peak rate", finished[i].desc));
    end
    $display("FIGURE engines %0d", ENGINES);
    $display("FIGURE latency_cycles %0d", worst_uncontended);
    note($sformatf("bound %0d cycles", LATENCY_BOUND));
    wait_idle("uncontended");
  endtask

  // Report the hypothesis found for each case next to its Doppler offset
  task automatic report_doppler(input int from, input string grid);
    for (int i = from; i < finished.size(); i++) begin
      int case_index = finished[i].case_index;
      if (case_index != NORMALIZATION_CASE)
        note($sformatf("%s grid, case %0d at %0d Hz: h %0d metric %0d", grid, case_index,
                       $signed(case_info[case_index * 12]), finished[i].header[15:11], finished[i].header[10:0]));
      else
        note($sformatf("%s grid, normalization case: h %0d metric %0d", grid, finished[i].header[15:11],
                       finished[i].header[10:0]));
    end
  endtask

  // Doppler offsets on both grids, and the normalization case
  task automatic test_doppler();
    int from;

    start_up(1'b0);
    west_sets = DEFAULT_SET;
    from = finished.size();
    fork
      send_cases(0, CASES + 1);
    join_none
    wait_results(CASES + 1, burst_time(CASES + 1), "default grid");
    report_doppler(from, "default");

    // Switch to the alternative grid with the block idle
    wait_idle("default grid");
    commit_set(ALT_SET);
    west_sets = ALT_SET;
    from = finished.size();
    fork
      send_cases(0, CASES);
    join_none
    wait_results(from + CASES, burst_time(CASES), "alternative grid");
    report_doppler(from, "alternative");
    wait_idle("alternative grid");

    // Fine grid, whose small steps read every entry of the sine table
    commit_set(FINE_SET);
    west_sets = FINE_SET;
    from = finished.size();
    fork
      for (int n = 0; n < FINE_CASES; n++) begin
        bit complete;
        send_burst(FINE_FIRST + n, new_desc(), complete);
      end
    join_none
    wait_results(from + FINE_CASES, burst_time(FINE_CASES), "fine grid");
    report_doppler(from, "fine");
    wait_idle("fine grid");
  endtask

  // Configuration changes: drained, during traffic, and overlapping commits
  task automatic test_config();
    int          from;
    int          switched;
    bit          slverr;
    int          waits [3];
    bit          aborted;
    logic [31:0] rdata;

    start_up(1'b0);

    // Drain with IDLE, commit, and wait for COMMIT_DONE
    note("drain, then commit the alternative set");
    west_sets = DEFAULT_SET;
    fork
      send_cases(0, 4);
    join_none
    wait_cycles(300);
    wait_idle("drain before commit");
    commit_set(ALT_SET);
    west_sets = ALT_SET;
    fork
      send_cases(4, 4);
    join_none
    wait_results(8, burst_time(4) + 3000, "alternative set");
    wait_idle("alternative set");

    // Commit the default set while bursts stream in
    note("commit the default set during traffic");
    from = finished.size();
    west_sets = EITHER_SET;
    switched = completed;
    fork
      send_cases(8, 8);
    join_none
    while (completed < switched + 3)
      @(negedge clk);
    load_set(DEFAULT_SET);
    apb_write(COMMIT_ADDR, 32'h1);
    wait_status(COMMIT_DONE, 1'b1, 200, "commit during traffic");
    west_sets = DEFAULT_SET;
    note($sformatf("COMMIT_DONE seen with %0d bursts opened", opened));
    wait_results(from + 8, burst_time(8), "commit during traffic");
    switched = 0;
    for (int i = from; i < finished.size(); i++)
      for (int j = from; j < finished.size(); j++)
        if (finished[j].order > finished[i].order && finished[i].set_used == 0 && finished[j].set_used == 1)
          fail($sformatf("burst %h used the old set after burst %h used the new one", finished[j].desc,
                         finished[i].desc));
    for (int i = from; i < finished.size(); i++)
      switched += finished[i].set_used == 0;
    note($sformatf("%0d of 8 bursts used the new set", switched));
    wait_idle("commit during traffic");

    // Hold a commit behind another one's transfer
    note("overlapping commits");
    apb_write(BASE_ADDR, alt_base);
    apb_write(DELTA_ADDR, alt_delta);
    apb_access(1'b1, COMMIT_ADDR, 32'h1, rdata, slverr, waits[0], aborted);
    if (slverr)
      fail("first COMMIT answered with pslverr");
    apb_access(1'b1, FORGET_ADDR, alt_forget, rdata, slverr, waits[1], aborted, 1'b1);
    apb_access(1'b1, COMMIT_ADDR, 32'h1, rdata, slverr, waits[1], aborted, 1'b1);
    if (slverr)
      fail("second COMMIT answered with pslverr");
    apb_access(1'b1, COMMIT_ADDR, 32'h1, rdata, slverr, waits[2], aborted, 1'b1);
    if (slverr)
      fail("third COMMIT answered with pslverr");
    note($sformatf("COMMIT wait cycles %0d, %0d, %0d", waits[0], waits[1], waits[2]));
    if (waits[0] != 0)
      fail("a COMMIT with no transfer in flight was held");
    if (waits[2] == 0)
      fail("a COMMIT during a transfer was not held");
    wait_status(COMMIT_DONE, 1'b1, 200, "overlapping commits");
    west_sets = ALT_SET;
    from = finished.size();
    fork
      send_cases(16, 4);
    join_none
    wait_results(from + 4, burst_time(4) + 3000, "after overlapping commits");
    wait_idle("after overlapping commits");
  endtask

  // Register map and malformed bursts
  task automatic test_framing();
    logic [15:0] baseline [4];
    logic [31:0] status;
    logic [31:0] rdata;
    bit          slverr;
    int          waits;
    bit          aborted;
    bit          complete;
    logic [11:0] bad_offsets [7];
    logic [11:0] read_only [7];

    start_up(1'b0);

    // Reset values
    note("registers");
    apb_expect(ID_ADDR, ID_VALUE, "ID");
    apb_expect(BASE_ADDR, DEFAULT_BASE, "DOPPLER_BASE reset value");
    apb_expect(DELTA_ADDR, DEFAULT_DELTA, "DOPPLER_DELTA reset value");
    apb_expect(FORGET_ADDR, DEFAULT_FORGET, "FORGET reset value");
    apb_expect(BIST_RESULT_ADDR, 32'h0, "BIST_RESULT reset value");
    apb_expect(DROPPED_ADDR, 32'h0, "DROPPED reset value");
    apb_expect(DISCARDED_ADDR, 32'h0, "DISCARDED reset value");
    apb_expect(ACCEPTED_ADDR, 32'h0, "ACCEPTED reset value");
    apb_expect(SENT_ADDR, 32'h0, "SENT reset value");
    read_status(status);
    if (status[IDLE] !== 1'b1 || status[CORE_READY] !== 1'b1 || status[5:3] !== 3'b000 || status[31:6] !== '0)
      fail($sformatf("STATUS %h after start-up", status));

    // Read back, with the reserved bits of FORGET
    apb_write(BASE_ADDR, 32'h1234_5678);
    apb_write(DELTA_ADDR, 32'hFEDC_BA98);
    apb_write(FORGET_ADDR, 32'hFFFF_FF5A);
    apb_expect(BASE_ADDR, 32'h1234_5678, "DOPPLER_BASE read back");
    apb_expect(DELTA_ADDR, 32'hFEDC_BA98, "DOPPLER_DELTA read back");
    apb_expect(FORGET_ADDR, 32'h0000_005A, "FORGET read back");

    // Writes to read-only registers are ignored without an error
    read_only = '{ID_ADDR, STATUS_ADDR, BIST_RESULT_ADDR, DROPPED_ADDR, DISCARDED_ADDR, ACCEPTED_ADDR, SENT_ADDR};
    foreach (read_only[i])
      apb_write(read_only[i], 32'hFFFF_FFFF);
    apb_expect(ID_ADDR, ID_VALUE, "ID after a write");
    apb_expect(BIST_RESULT_ADDR, 32'h0, "BIST_RESULT after a write");
    apb_expect(ACCEPTED_ADDR, 32'h0, "ACCEPTED after a write");
    apb_expect(SENT_ADDR, 32'h0, "SENT after a write");

    // Offsets outside the map
    bad_offsets = '{12'h030, 12'h03C, 12'h100, 12'h800, 12'hFFC, 12'h006, 12'h001};
    foreach (bad_offsets[i]) begin
      apb_access(1'b0, bad_offsets[i], '0, rdata, slverr, waits, aborted);
      if (!slverr || rdata !== '0 || waits != 0)
        fail($sformatf("read of %h: pslverr %b, data %h, %0d waits", bad_offsets[i], slverr, rdata, waits));
      apb_access(1'b1, bad_offsets[i], 32'hDEAD_BEEF, rdata, slverr, waits, aborted);
      if (!slverr || waits != 0)
        fail($sformatf("write to %h: pslverr %b, %0d waits", bad_offsets[i], slverr, waits));
    end
    apb_expect(BASE_ADDR, 32'h1234_5678, "DOPPLER_BASE after writes outside the map");
    apb_expect(DELTA_ADDR, 32'hFEDC_BA98, "DOPPLER_DELTA after writes outside the map");
    load_set(DEFAULT_SET);

    // Malformed bursts between good ones, with gaps in the stream
    note("malformed bursts");
    west_bubbles = 10;
    read_counters(baseline);
    send_burst(3, new_desc(), complete);
    note("burst cut by a new in_first");
    send_words(5, 100, 0, -1, new_desc());
    send_burst(6, new_desc(), complete);
    note("in_last on word 50, then stray words");
    send_words(7, 51, 0, 50, new_desc());
    send_words(7, 20, -1, -1, new_desc());
    send_words(8, 1, -1, 0, new_desc());
    send_burst(9, new_desc(), complete);
    note("word 255 without in_last");
    send_words(10, 258, 0, -1, new_desc());
    send_burst(11, new_desc(), complete);
    note("in_first and in_last on one word");
    send_words(12, 1, 0, 0, new_desc());
    send_burst(13, new_desc(), complete);
    wait_results(5, burst_time(8), "malformed bursts");
    check_counters(baseline, 4, 0, 5, 5, "malformed bursts");
    wait_idle("malformed bursts");
  endtask

  // Check every macro guard saw its BIST enable rise and fall
  task automatic check_guards(input int baseline [$], input string what);
    int quiet = 0;
    foreach (guard_changes[i])
      if (guard_changes[i] - baseline[i] < 2) begin
        quiet++;
        fail($sformatf("%s: %s saw %0d changes of A_BIST_EN", what, guard_names[i], guard_changes[i] - baseline[i]));
      end
    note($sformatf("%s: A_BIST_EN rose and fell on %0d macros", what, guard_changes.size() - quiet));
  endtask

  task automatic check_bist_pass(input string what);
    logic [31:0] status;
    if (bist_fail !== 1'b0)
      fail($sformatf("%s: bist_fail = %b", what, bist_fail));
    wait_cycles(int'((STATUS_DELAY + 2) * PCLK_PERIOD / clk_period));
    read_status(status);
    if (status[BIST_BUSY] !== 1'b0 || status[BIST_DONE] !== 1'b1 || status[BIST_FAIL] !== 1'b0)
      fail($sformatf("%s: STATUS %h after the session", what, status));
    apb_expect(BIST_RESULT_ADDR, 32'h0, {what, ": BIST_RESULT"});
  endtask

  // Memory BIST on all macros, over the pins and over APB
  task automatic test_bist();
    int          changes [$];
    logic [31:0] status;
    logic [15:0] baseline [4];

    start_up(1'b0);
    read_counters(baseline);

    // Session from the pin, with an APB start request ignored inside it
    note("session from bist_start");
    changes = guard_changes;
    bist_pin_rise();
    // Window of the March on all 20 macros, for the BIST-mode power and IR run
    $display("FIGURE bist_from_ns %0d", longint'($realtime) + 100);
    wait_cycles(4);
    bist_window = 1'b1;
    wait_cycles(300);
    read_status(status);
    if (status[BIST_BUSY] !== 1'b1 || status[BIST_DONE] !== 1'b0)
      fail($sformatf("STATUS %h during a session", status));
    apb_write(BIST_CTRL_ADDR, 32'h1);
    bist_wait_done(3, "pin session");
    $display("FIGURE bist_to_ns %0d", longint'($realtime) - 100);
    if (inside_checks)
      check_guards(changes, "pin session");
    check_bist_pass("pin session");
    bist_pin_fall();
    wait_cycles(1000);
    read_status(status);
    if (status[BIST_BUSY] !== 1'b0 || bist_done !== 1'b0)
      fail($sformatf("a second session ran after a start request inside the first, STATUS %h", status));

    // Session from APB: BIST_DONE must not show the old session
    note("session from BIST_CTRL");
    changes = guard_changes;
    bist_apb_start();
    read_status(status);
    if (status[BIST_DONE] !== 1'b0)
      fail($sformatf("BIST_DONE = 1 right after a start write, STATUS %h", status));
    wait_status(BIST_BUSY, 1'b1, 40, "APB session start");
    bist_window = bist_open;
    bist_wait_done(int'(4 * PCLK_PERIOD / clk_period) + 3, "APB session");
    if (inside_checks)
      check_guards(changes, "APB session");
    check_bist_pass("APB session");
    wait_cycles(300);
    if (bist_done !== 1'b1)
      fail("bist_done fell after an APB session with no new session");

    // Pin session after the APB one: bist_done must drop at the start
    note("session from bist_start after an APB session");
    bist_pin_rise();
    wait_cycles(8);
    if (bist_done !== 1'b0)
      fail("bist_done still shows the previous session 8 cycles after bist_start rose");
    bist_window = bist_open;
    bist_wait_done(3, "second pin session");
    check_bist_pass("second pin session");
    bist_pin_fall();

    // Traffic after the sessions
    note("bursts after the sessions");
    wait_ready(200, "after BIST");
    fork
      send_cases(0, 4);
    join_none
    wait_results(4, burst_time(4), "after BIST");
    check_counters(baseline, 0, 0, 4, 4, "after BIST");

    // A bist_start already high when the core leaves reset starts nothing
    note("bist_start high through a core reset");
    @(negedge clk);
    rst_n = 1'b0;
    lose_all("core reset");
    wait_cycles(2);
    bist_start = 1'b1;
    wait_cycles(20);
    rst_n = 1'b1;
    wait_ready(2000, "reset with bist_start high");
    fork
      send_cases(4, 2);
    join_none
    wait_results(6, burst_time(2), "reset with bist_start high");
    read_status(status);
    if (status[BIST_BUSY] !== 1'b0 || status[BIST_DONE] !== 1'b0)
      fail($sformatf("a session ran after a reset with bist_start high, STATUS %h", status));
    @(negedge clk);
    bist_start = 1'b0;
    wait_cycles(200);
    read_status(status);
    if (status[BIST_BUSY] !== 1'b0 || bist_done !== 1'b0)
      fail($sformatf("a session ran after bist_start fell, STATUS %h", status));
    wait_idle("after BIST");
  endtask

  // BIST starts during traffic: west port, dispatch, search
  task automatic test_bist_traffic();
    logic [15:0] baseline [4];
    int          discarded;
    int          accepted;
    int          base;
    int          results;
    longint      header;
    longint      last_in;
    logic [15:0] desc;
    bit          complete;
    int          before_header [5] = '{1000, 230, 190, 150, 110};

    start_up(1'b0);

    // Seven bursts, the last one open when the session starts
    note("BIST start with a burst open, one dispatching and four searching");
    read_counters(baseline);
    base = opened;
    accepted = completed;
    fork
      send_cases(0, 7);
    join_none
    wait_word(base + 6, 128, 20000);
    accepted = completed - accepted;
    bist_pin_rise();
    wait_cycles(4);
    bist_window = 1'b1;
    bist_wait_done(3, "session during traffic");
    bist_pin_fall();
    wait_sender(base + 7, 2000);
    discarded = settle_exposed();
    note($sformatf("%0d bursts discarded, %0d results sent", discarded, finished.size()));
    check_counters(baseline, 0, discarded, accepted, finished.size(), "session during traffic");
    if (discarded != 7)
      fail($sformatf("%0d bursts lost to the session, expected 7", discarded));

    // New bursts after the session, behind the tail of the cut burst
    note("bursts after the session");
    read_counters(baseline);
    results = finished.size();
    fork
      send_cases(7, 4);
    join_none
    wait_results(results + 4, burst_time(4), "after the session");
    check_counters(baseline, 0, 0, 4, 4, "after the session");

    // APB start with every instance deep in its search
    note("BIST_CTRL start with every instance searching");
    read_counters(baseline);
    base = opened;
    fork
      send_cases(11, 4);
    join_none
    wait_sender(base + 4, 4000);
    wait_cycles(2000);
    bist_apb_start();
    wait_status(BIST_BUSY, 1'b1, 40, "APB start during search");
    bist_window = bist_open;
    bist_wait_done(int'(4 * PCLK_PERIOD / clk_period) + 3, "APB session during search");
    wait_ready(200, "after the APB session");
    discarded = settle_exposed();
    check_counters(baseline, 0, discarded, 4, 0, "APB session during search");
    if (discarded != 4)
      fail($sformatf("%0d bursts lost to the APB session, expected 4", discarded));

    // Starts in the rerun and in the traceback, one burst at a time so that each instance meets one
    header = finished[finished.size() - 1].latency - 8;
    foreach (before_header[i]) begin
      read_counters(baseline);
      desc = new_desc();
      send_burst(19 + i, desc, complete);
      last_in = pending[desc].last_in;
      wait_cycles(int'(last_in + header - before_header[i] - cycle));
      note($sformatf("BIST start %0d cycles before the expected header", before_header[i]));
      bist_pin_rise();
      wait_cycles(4);
      bist_window = bist_open;
      bist_wait_done(3, "session in a rerun or traceback");
      bist_pin_fall();
      wait_ready(200, "after a session in a rerun or traceback");
      discarded = settle_exposed();
      check_counters(baseline, 0, 1, 1, 0, "session in a rerun or traceback");
    end

    // Traffic again
    read_counters(baseline);
    results = finished.size();
    fork
      send_cases(15, 4);
    join_none
    wait_results(results + 4, burst_time(4), "after the sessions");
    check_counters(baseline, 0, 0, 4, 4, "after the sessions");
    wait_idle("BIST during traffic");
  endtask

  // BIST starts swept around a result grant
  // The sweep is timed from the east port: each instance's header follows its last sample by a fixed
  // number of cycles, and the grant leaves the collector a few cycles before the header.
  task automatic test_bist_grant();
    longint      header_offset [4];
    longint      last_in;
    logic [15:0] desc;
    logic [15:0] baseline [4];
    int          target;
    int          discarded;
    int          sent_whole = 0;
    int          dropped = 0;
    int          first_offset = -18;
    int          last_offset = 3;
    bit          complete;

    void'($value$plusargs("first_offset=%d", first_offset));
    void'($value$plusargs("last_offset=%d", last_offset));
    start_up(1'b0);

    // Time each instance's header; the n-th burst since reset goes to instance n mod 4
    note("header times");
    for (int i = 0; i < 4; i++) begin
      desc = new_desc();
      send_burst(i, desc, complete);
      last_in = pending[desc].last_in;
      wait_results(i + 1, burst_time(1), "header timing");
      header_offset[i] = finished[i].out_cycle - 8 - last_in;
      note($sformatf("u_det%0d: header %0d cycles after the last sample", i, header_offset[i]));
    end

    // Start a session at each offset from the expected header
    for (int offset = first_offset; offset <= last_offset; offset++) begin
      read_counters(baseline);
      desc = new_desc();
      target = opened % 4;
      send_burst((offset + 40) % CASES, desc, complete);
      last_in = pending[desc].last_in;
      wait_cycles(int'(last_in + header_offset[target] + offset - cycle));
      bist_pin_rise();
      wait_cycles(4);
      bist_window = bist_open;
      bist_wait_done(3, "session near a grant");
      bist_pin_fall();
      wait_ready(200, "after a session near a grant");
      discarded = settle_exposed();
      sent_whole += 1 - discarded;
      dropped += discarded;
      if (discarded)
        note($sformatf("u_det%0d, start %0d cycles from the expected header: result discarded", target, offset));
      else
        note($sformatf("u_det%0d, start %0d cycles from the expected header: result sent whole", target, offset));
      check_counters(baseline, 0, discarded, 1, 1 - discarded, "session near a grant");
    end
    if (sent_whole == 0 || dropped == 0)
      fail($sformatf("the sweep did not straddle a grant: %0d results sent, %0d discarded", sent_whole, dropped));

    // Bursts flow again
    read_counters(baseline);
    fork
      send_cases(20, 4);
    join_none
    wait_results(finished.size() + 4, burst_time(4), "after the sweep");
    check_counters(baseline, 0, 0, 4, 4, "after the sweep");
    wait_idle("grant sweep");
  endtask

  // Resets of each domain alone and together, in traffic
  task automatic test_resets();
    logic [15:0] baseline [4];
    logic [31:0] status;
    logic [31:0] rdata;
    bit          slverr;
    int          waits;
    bit          aborted;
    longint      released;
    bit          complete;
    bit          held;
    bit          done;
    int          base;
    int          results;

    // Start from a random state with both resets at their minimum length
    start_up(1'b1);
    apb_expect(BASE_ADDR, DEFAULT_BASE, "DOPPLER_BASE after the first reset");
    commit_set(ALT_SET);
    west_sets = ALT_SET;

    // Core reset alone in traffic, with APB accesses inside it
    note("rst_n alone for 300 cycles, with five bursts in the core and one open");
    base = opened;
    fork
      send_cases(0, 6);
    join_none
    wait_word(base + 5, 100, 20000);
    west_abort = 1'b1;
    @(negedge clk);
    rst_n = 1'b0;
    lose_all("core reset");
    wait_sender(base + 6, 100);
    west_abort = 1'b0;
    wait_cycles(int'(20 * PCLK_PERIOD / clk_period));
    read_status(status);
    if (status[CORE_READY] !== 1'b0)
      fail($sformatf("STATUS %h during a core reset", status));
    apb_access(1'b0, ACCEPTED_ADDR, '0, rdata, slverr, waits, aborted);
    if (!slverr)
      fail("ACCEPTED read without pslverr during a core reset");
    apb_access(1'b0, BIST_RESULT_ADDR, '0, rdata, slverr, waits, aborted);
    if (!slverr)
      fail("BIST_RESULT read without pslverr during a core reset");
    apb_access(1'b1, COMMIT_ADDR, 32'h1, rdata, slverr, waits, aborted);
    if (!slverr)
      fail("COMMIT write without pslverr during a core reset");
    apb_access(1'b1, BIST_CTRL_ADDR, 32'h1, rdata, slverr, waits, aborted);
    if (!slverr)
      fail("BIST_CTRL write without pslverr during a core reset");
    apb_expect(BASE_ADDR, alt_base, "DOPPLER_BASE during a core reset");
    while (cycle < reset_fell + 300)
      @(negedge clk);

    // Offer a burst in the first cycle after the release; it must use the committed set
    rst_n = 1'b1;
    released = cycle;
    fork
      send_burst(1, new_desc(), complete);
    join_none
    while (in_ready !== 1'b1 && cycle < released + 2000)
      @(negedge clk);
    note($sformatf("in_ready rose %0d cycles after rst_n", cycle - released));
    if (cycle - released < 3)
      fail("in_ready rose before the committed set could be applied");
    wait_results(1, burst_time(1), "first burst after rst_n");
    apb_expect(BASE_ADDR, alt_base, "DOPPLER_BASE after a core reset");
    apb_expect(DELTA_ADDR, alt_delta, "DOPPLER_DELTA after a core reset");
    apb_expect(FORGET_ADDR, alt_forget, "FORGET after a core reset");
    repeat (STATUS_DELAY + 2) @(negedge pclk);
    apb_expect(DROPPED_ADDR, 32'h0, "DROPPED after a core reset");
    apb_expect(DISCARDED_ADDR, 32'h0, "DISCARDED after a core reset");
    apb_expect(ACCEPTED_ADDR, 32'h1, "ACCEPTED after a core reset");
    apb_expect(SENT_ADDR, 32'h1, "SENT after a core reset");
    if (bist_done !== 1'b0)
      fail("a BIST_CTRL write during the core reset started a session");

    // Core reset at its minimum length, with an APB access in the first cycle after it
    note("rst_n alone at its minimum length, APB access right after");
    base = opened;
    fork
      send_cases(2, 3);
    join_none
    wait_word(base + 2, 200, 20000);
    west_abort = 1'b1;
    core_reset(CORE_RESET_MIN);
    apb_access(1'b0, BASE_ADDR, '0, rdata, slverr, waits, aborted, 1'b1);
    if (slverr || waits != 0 || rdata !== alt_base)
      fail($sformatf("first APB read after rst_n: %h, pslverr %b, %0d waits", rdata, slverr, waits));
    apb_access(1'b0, STATUS_ADDR, '0, rdata, slverr, waits, aborted);
    if (slverr || waits != 0)
      fail($sformatf("STATUS read after rst_n: pslverr %b, %0d waits", slverr, waits));
    wait_sender(base + 3, 100);
    west_abort = 1'b0;
    wait_ready(2000, "after a short rst_n");
    results = finished.size();
    fork
      send_cases(5, 2);
    join_none
    wait_results(results + 2, burst_time(2), "after a short rst_n");

    // APB reset alone in traffic: the bursts in the core go on, the sender keeps offering words
    note("presetn alone at its minimum length, with bursts in the core");
    west_sets = EITHER_SET;
    read_counters(baseline);
    results = finished.size();
    base = opened;
    fork
      send_cases(7, 6);
    join_none
    wait_word(base + 1, 50, 20000);
    apb_reset(APB_RESET_MIN);
    if (west_word < 0)
      fail("no word was offered when presetn ended");
    apb_access(1'b1, BASE_ADDR, 32'h1357_9BDF, rdata, slverr, waits, aborted, 1'b1);
    if (slverr || aborted || waits > 3)
      fail($sformatf("first APB write after presetn: pslverr %b, %0d waits", slverr, waits));
    apb_expect(BASE_ADDR, 32'h1357_9BDF, "DOPPLER_BASE written right after presetn");
    apb_expect(DELTA_ADDR, DEFAULT_DELTA, "DOPPLER_DELTA after presetn");
    apb_expect(FORGET_ADDR, DEFAULT_FORGET, "FORGET after presetn");
    apb_write(BASE_ADDR, DEFAULT_BASE);
    wait_status(CORE_READY, 1'b1, 100, "after presetn");
    wait_sender(base + 6, 20000);
    west_sets = DEFAULT_SET;
    fork
      send_cases(14, 2);
    join_none
    wait_results(results + 8, burst_time(8), "after presetn");
    check_counters(baseline, 0, 0, 8, 8, "presetn alone");
    wait_idle("after presetn");

    // Both resets at their minimum length in traffic
    note("both resets at their minimum length, with bursts in the core");
    commit_set(ALT_SET);
    west_sets = ALT_SET;
    base = opened;
    fork
      send_cases(16, 5);
    join_none
    wait_word(base + 4, 10, 20000);
    west_abort = 1'b1;
    fork
      core_reset(CORE_RESET_MIN);
      apb_reset(APB_RESET_MIN);
    join
    wait_sender(base + 5, 100);
    west_abort = 1'b0;
    west_sets = DEFAULT_SET;
    wait_ready(2000, "after both resets");
    apb_expect(BASE_ADDR, DEFAULT_BASE, "DOPPLER_BASE after both resets");
    apb_expect(FORGET_ADDR, DEFAULT_FORGET, "FORGET after both resets");
    results = finished.size();
    fork
      send_cases(21, 2);
    join_none
    wait_results(results + 2, burst_time(2), "after both resets");

    // Release the core first: without the APB domain no set can be applied, so in_ready must stay 0
    note("both resets, rst_n released 200 cycles before presetn");
    @(negedge clk);
    rst_n = 1'b0;
    presetn = 1'b0;
    lose_all("core reset");
    wait_cycles(CORE_RESET_MIN);
    rst_n = 1'b1;
    released = cycle;
    while (cycle < released + 200 && in_ready === 1'b0)
      @(negedge clk);
    if (in_ready !== 1'b0)
      fail($sformatf("in_ready rose %0d cycles after rst_n while the APB domain was still in reset",
                     cycle - released));
    presetn = 1'b1;
    wait_ready(2000, "after the staggered release");
    note($sformatf("in_ready rose %0d cycles after presetn", cycle - released - 200));
    results = finished.size();
    fork
      send_cases(24, 1);
    join_none
    wait_results(results + 1, burst_time(1), "after the staggered release");

    // An APB reset does not stop a BIST session
    note("presetn alone during a BIST session");
    bist_pin_rise();
    wait_cycles(1000);
    apb_reset(APB_RESET_MIN);
    bist_wait_done(3, "session across presetn");
    check_bist_pass("session across presetn");
    bist_pin_fall();

    // An APB reset in the access phase of a read must clear apb_prdata at once
    note("presetn in the access phase of a read, and a read held through the reset");
    fork
      apb_access(1'b0, ID_ADDR, '0, rdata, slverr, waits, aborted);
      begin
        @(apb_access_phase);
        #(PCLK_PERIOD / 4.0);
        presetn = 1'b0;
      end
    join
    if (rdata !== ID_VALUE || slverr)
      fail($sformatf("ID read cut by presetn: %h, pslverr %b", rdata, slverr));

    // Hold a read through the reset
    apb_psel = 1'b1;
    apb_pwrite = 1'b0;
    apb_paddr = ID_ADDR;
    @(negedge pclk);
    apb_penable = 1'b1;
    repeat (3) @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    @(posedge pclk);
    #(PCLK_PERIOD / 4.0);
    presetn = 1'b1;
    wait_status(CORE_READY, 1'b1, 100, "after presetn in a read");

    // Let the reset-value set reach the core, so the next COMMIT is held only behind its own transfer
    wait_cycles(100);

    // A COMMIT held behind a transfer ends with pslverr when the core is reset
    note("core reset while a COMMIT is held");
    held = 1'b0;
    done = 1'b0;
    fork
      begin
        apb_write(COMMIT_ADDR, 32'h1);
        apb_access(1'b1, COMMIT_ADDR, 32'h1, rdata, slverr, waits, aborted, 1'b1);
        done = 1'b1;
      end
      begin
        @(apb_access_phase);
        @(apb_access_phase);
        @(negedge pclk);
        if (!done) begin
          held = 1'b1;
          core_reset(CORE_RESET_MIN);
        end
      end
    join
    if (!held)
      fail("the second COMMIT was not held, so the reset could not meet it");
    else if (!slverr)
      fail($sformatf("held COMMIT completed without pslverr after a core reset (%0d waits)", waits));
    wait_ready(2000, "after the held COMMIT");
    results = finished.size();
    fork
      send_cases(23, 2);
    join_none
    wait_results(results + 2, burst_time(2), "after the held COMMIT");
    wait_idle("resets");

    // With test_mode set, the reset ports pass straight through the synchronizers
    note("both resets with test_mode = 1");
    test_mode = 1'b1;
    fork
      core_reset(CORE_RESET_MIN);
      apb_reset(APB_RESET_MIN);
    join
    wait_ready(2000, "after resets in test mode");
    results = finished.size();
    fork
      send_cases(25, 1);
    join_none
    wait_results(results + 1, burst_time(1), "in test mode");
    test_mode = 1'b0;
  endtask

  // Minimum resets swept over the cycles of a configuration transfer
  task automatic test_resets_commit();
    int          first_offset = 0;
    int          last_offset = 24;
    int          step = 1;
    int          kinds = 3;
    logic [31:0] rdata;
    bit          slverr;
    int          waits;
    bit          aborted;
    logic [1:0]  final_set;
    string       kind_name [3];
    int          point = 0;
    longint      setup_at;
    longint      done_at;

    void'($value$plusargs("first_offset=%d", first_offset));
    void'($value$plusargs("last_offset=%d", last_offset));
    void'($value$plusargs("step=%d", step));
    kind_name = '{"rst_n", "presetn", "both"};
    start_up(1'b1);

    // Measure how long a commit takes, from its setup phase to COMMIT_DONE
    load_set(ALT_SET);
    fork
      apb_access(1'b1, COMMIT_ADDR, 32'h1, rdata, slverr, waits, aborted);
      begin
        @(apb_setup_phase);
        setup_at = cycle;
      end
    join
    do begin
      apb_access(1'b0, STATUS_ADDR, '0, rdata, slverr, waits, aborted, 1'b1);
      done_at = cycle;
    end while (rdata[COMMIT_DONE] !== 1'b1 && done_at < setup_at + 1000);
    note($sformatf("a commit ends within %0d core cycles of its setup phase", done_at - setup_at));
    if (done_at - setup_at > last_offset)
      fail($sformatf("the sweep ends %0d cycles after the setup phase, before the transfer", last_offset));
    commit_set(DEFAULT_SET);

    for (int kind = 0; kind < kinds; kind++) begin
      for (int offset = first_offset; offset <= last_offset; offset += step) begin

        // Write the alternative set, commit it and reset a chosen number of core cycles into the write
        load_set(ALT_SET);
        slverr = 1'b0;
        aborted = 1'b0;
        fork
          apb_access(1'b1, COMMIT_ADDR, 32'h1, rdata, slverr, waits, aborted);
          begin
            @(apb_setup_phase);
            wait_cycles(offset);
            if (kind == 0)
              core_reset(CORE_RESET_MIN);
            else if (kind == 1)
              apb_reset(APB_RESET_MIN);
            else
              fork
                core_reset(CORE_RESET_MIN);
                apb_reset(APB_RESET_MIN);
              join
          end
        join

        // The committed set survives a core reset alone, unless the write itself was refused
        if (kind == 0)
          final_set = (slverr || aborted) ? DEFAULT_SET : ALT_SET;
        else
          final_set = DEFAULT_SET;
        wait_ready(3000, "after the reset");
        wait_status(CORE_READY, 1'b1, 100, "after the reset");
        if (kind == 0) begin
          apb_expect(BASE_ADDR, alt_base, "DOPPLER_BASE after rst_n");
          apb_expect(FORGET_ADDR, alt_forget, "FORGET after rst_n");
        end else begin
          apb_expect(BASE_ADDR, DEFAULT_BASE, "DOPPLER_BASE after presetn");
          apb_expect(FORGET_ADDR, DEFAULT_FORGET, "FORGET after presetn");
        end
        note($sformatf("%s %0d cycles into the COMMIT write (pslverr %b, aborted %b): expecting set %b",
                       kind_name[kind], offset, slverr, aborted, final_set));
        west_sets = final_set;
        fork
          send_cases(point * 7, 1);
        join_none
        point++;
        wait_results(point, burst_time(1) + 1000, "after the reset");

        // Return to the default set
        if (final_set == ALT_SET)
          commit_set(DEFAULT_SET);
        else
          load_set(DEFAULT_SET);
      end
    end
    wait_idle("reset sweep");
  endtask

  task automatic run_test(input string name);
    case (name)
      "workload":      test_workload();
      "uncontended":   test_uncontended();
      "doppler":       test_doppler();
      "config":        test_config();
      "framing":       test_framing();
      "bist":          test_bist();
      "bist_traffic":  test_bist_traffic();
      "bist_grant":    test_bist_grant();
      "resets":        test_resets();
      "resets_commit": test_resets_commit();
      default:         fail($sformatf("no run named %s", name));
    endcase
  endtask
