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

    // Writes to read-only registers are refused with pslverr and change nothing
    read_only = '{ID_ADDR, STATUS_ADDR, BIST_RESULT_ADDR, DROPPED_ADDR, DISCARDED_ADDR, ACCEPTED_ADDR, SENT_ADDR};
    foreach (read_only[i]) begin
      apb_access(1'b1, read_only[i], 32'hFFFF_FFFF, rdata, slverr, waits, aborted);
      if (!slverr || waits != 0)
        fail($sformatf("write to read-only %h: pslverr %b, %0d waits", read_only[i], slverr, waits));
    end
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

  // Phases of an instance's work, timed from the east port
  // Each case offers four bursts back to back, one to each instance in turn, so that every instance is at a
  // known offset from its own header when a session or a core reset starts. The offsets below place the target
  // instance in its search, rerun, traceback or send, and the next one in its traceback while the target sends.
  localparam int APB_START_LEAD = 10;
  localparam int SURE_DISCARDED = -20;
  localparam int SURE_SENT = -6;

  longint four_header [4];
  int     four_case = 0;
  int     latest_discarded [4];
  int     earliest_sent [4];

  task automatic wait_until(input longint target);
    while (cycle < target)
      @(negedge clk);
  endtask

  function automatic int result_index(logic [15:0] desc, int from);
    for (int i = from; i < finished.size(); i++)
      if (finished[i].desc == desc)
        return i;
    return -1;
  endfunction

  function automatic string instance_offsets(longint start, longint due [4]);
    string text;
    text = $sformatf("u_det0 %0d", start - due[0]);
    for (int i = 1; i < 4; i++)
      text = {text, $sformatf(", u_det%0d %0d", i, start - due[i])};
    return text;
  endfunction

  // Offer four bursts back to back and give the cycle at which each header is due
  task automatic send_four(output logic [15:0] descs [4], output longint due [4]);
    bit complete;
    for (int i = 0; i < 4; i++) begin
      descs[i] = new_desc();
      send_burst((four_case + i) % CASES, descs[i], complete);
      if (!complete)
        fail($sformatf("burst %0d of four was cut at the west port", i));
      due[i] = pending[descs[i]].last_in + four_header[i];
    end
    four_case += 4;
  endtask

  // Align the dispatch turn with a core reset, then time each instance's header in the four-burst pattern
  task automatic time_four_headers();
    logic [15:0] descs [4];
    longint      due [4];
    int          results;
    int          index;

    core_reset(CORE_RESET_MIN);
    wait_ready(2000, "before the phase cases");
    four_header = '{0, 0, 0, 0};
    latest_discarded = '{-1000000, -1000000, -1000000, -1000000};
    earliest_sent = '{1000000, 1000000, 1000000, 1000000};
    results = finished.size();
    send_four(descs, due);
    wait_results(results + 4, burst_time(4), "four-burst header timing");
    for (int i = 0; i < 4; i++) begin
      index = result_index(descs[i], results);
      if (index < 0)
        return;
      four_header[i] = finished[index].out_cycle - 8 - due[i];
      note($sformatf("u_det%0d: header %0d cycles after the last sample of its burst", i, four_header[i]));
    end
  endtask

  // Check each burst of a case: sent with its header on time, or lost, as the start offset requires
  function automatic int check_four(logic [15:0] descs [4], longint due [4], int results, longint start,
                                    int lost_until, int sent_from, string what);
    int index;
    int offset;
    int sent = 0;
    for (int i = 0; i < 4; i++) begin
      index = result_index(descs[i], results);
      offset = int'(start - due[i]);
      if (index >= 0) begin
        sent++;
        if (finished[index].out_cycle - 8 != due[i])
          fail($sformatf("%s: u_det%0d header at cycle %0d, expected %0d", what, i, finished[index].out_cycle - 8,
                         due[i]));
        if (offset <= lost_until)
          fail($sformatf("%s: u_det%0d sent its result, although the start came %0d cycles from its header", what, i,
                         offset));
        if (offset < earliest_sent[i])
          earliest_sent[i] = offset;
      end else begin
        if (offset >= sent_from)
          fail($sformatf("%s: u_det%0d lost its result, although the start came %0d cycles from its header", what, i,
                         offset));
        if (offset > latest_discarded[i])
          latest_discarded[i] = offset;
      end
    end
    return sent;
  endfunction

  // Start a session with the target instance at an offset from its header
  task automatic bist_phase(input int target, input int offset, input bit over_apb);
    logic [15:0] descs [4];
    longint      due [4];
    logic [15:0] baseline [4];
    int          results;
    int          sent;
    int          discarded;
    longint      start;
    string       source;
    string       what;

    read_counters(baseline);
    results = finished.size();
    send_four(descs, due);
    start = due[target] + offset;
    if (start < due[3] - four_header[3] + 300)
      fail($sformatf("start at cycle %0d comes before the fourth burst has left the queue", start));

    // Start over APB a little early, since the write takes a few pclk cycles
    if (over_apb) begin
      wait_until(start - APB_START_LEAD);
      bist_apb_start();
      start = bist_request;
      source = "BIST_CTRL";
    end else begin
      wait_until(start - 1);
      bist_pin_rise();
      start = pin_rise;
      source = "bist_start";
    end
    what = $sformatf("%s %0d cycles from u_det%0d's header", source, start - due[target], target);
    note($sformatf("%s (%s)", what, instance_offsets(start, due)));
    wait_cycles(4);
    bist_window = bist_open;
    bist_wait_done(over_apb ? int'(4 * PCLK_PERIOD / clk_period) + 3 : 3, what);
    if (!over_apb)
      bist_pin_fall();
    wait_ready(200, what);

    // Results granted before the hold are sent whole, the others are discarded
    sent = check_four(descs, due, results, start, SURE_DISCARDED, SURE_SENT, what);
    discarded = settle_exposed();
    if (sent + discarded != 4)
      fail($sformatf("%s: %0d results sent and %0d bursts discarded, expected four in all", what, sent, discarded));
    check_counters(baseline, 0, discarded, 4, sent, what);
  endtask

  // Reset the core with the target instance at an offset from its header
  task automatic reset_phase(input int target, input int offset);
    logic [15:0] descs [4];
    longint      due [4];
    logic [31:0] status;
    int          results;
    int          sent;
    longint      start;
    string       what;

    results = finished.size();
    send_four(descs, due);
    start = due[target] + offset;
    wait_until(start - 1);
    what = $sformatf("rst_n %0d cycles from u_det%0d's header", start - due[target], target);
    note($sformatf("%s (%s)", what, instance_offsets(start, due)));
    core_reset(CORE_RESET_MIN);
    wait_ready(2000, what);

    // Only results whose last word left before the reset are complete
    sent = check_four(descs, due, results, start, 7, 9, what);
    note($sformatf("%s: %0d results complete before the reset", what, sent));
    repeat (STATUS_DELAY + 2) @(negedge pclk);
    apb_expect(DROPPED_ADDR, 32'h0, {what, ": DROPPED"});
    apb_expect(DISCARDED_ADDR, 32'h0, {what, ": DISCARDED"});
    apb_expect(ACCEPTED_ADDR, 32'h0, {what, ": ACCEPTED"});
    apb_expect(SENT_ADDR, 32'h0, {what, ": SENT"});
    read_status(status);
    if (status[IDLE] !== 1'b1 || status[CORE_READY] !== 1'b1 || status[BIST_BUSY] !== 1'b0)
      fail($sformatf("%s: STATUS %h after the reset", what, status));
  endtask

  // Bursts flow again after the phase cases
  task automatic four_after(input string what);
    logic [15:0] descs [4];
    longint      due [4];
    logic [15:0] baseline [4];
    int          results;

    read_counters(baseline);
    results = finished.size();
    send_four(descs, due);
    wait_results(results + 4, burst_time(4), what);
    void'(check_four(descs, due, results, due[3] + 100, -1000000, 1000000, what));
    check_counters(baseline, 0, 0, 4, 4, what);
  endtask

  // Sessions in every phase of u_det0 and u_det2, and of the others in their shadow
  task automatic bist_phases();
    int trace_start_0 [6] = '{-290, -288, -287, -286, -284, -283};
    int trace_start_2 [6] = '{-285, -283, -281, -280, -279, -277};

    note("BIST starts in each phase of an instance's work");
    time_four_headers();

    // Search
    bist_phase(0, -6000, 1'b0);
    bist_phase(2, -6000, 1'b1);

    // Rerun, at every slot of the survivor writes
    for (int offset = -1000; offset > -1008; offset--)
      bist_phase(0, offset, 1'b0);
    bist_phase(0, -1000, 1'b1);

    // First cycles of the traceback, with u_det1 at its last reads in the u_det2 cases
    foreach (trace_start_0[i])
      bist_phase(0, trace_start_0[i], 1'b0);
    foreach (trace_start_2[i])
      bist_phase(2, trace_start_2[i], 1'b0);

    // Middle of the traceback, then four results with no session between, so that a bit left over from a cut
    // traceback would reach a header
    bist_phase(0, -150, 1'b1);
    bist_phase(2, -150, 1'b1);
    four_after("after the traceback sessions");

    // Last reads, the grant and the send, with the next instance in its traceback
    for (int offset = -36; offset <= 9; offset += 3) begin
      bist_phase(0, offset, 1'b0);
      bist_phase(2, offset, 1'b0);
    end

    // One switch from discarded to sent for each instance
    for (int i = 0; i < 4; i++) begin
      note($sformatf("u_det%0d: latest start with the result discarded %0d, earliest with it sent %0d", i,
                     latest_discarded[i], earliest_sent[i]));
      if (latest_discarded[i] >= earliest_sent[i])
        fail($sformatf("u_det%0d: a result was discarded at offset %0d but sent at %0d", i, latest_discarded[i],
                       earliest_sent[i]));
    end
    four_after("after the phase sessions");
  endtask

  // Core resets in the same phases
  task automatic reset_phases();
    int offsets_0 [11] = '{-6000, -1000, -287, -150, -30, -16, -8, 0, 4, 7, 9};
    int offsets_2 [7] = '{-1000, -281, -150, -24, -12, 0, 7};

    note("core resets in each phase of an instance's work");
    time_four_headers();
    foreach (offsets_0[i])
      reset_phase(0, offsets_0[i]);
    foreach (offsets_2[i])
      reset_phase(2, offsets_2[i]);
    four_after("after the phase resets");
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
    bist_phases();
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
    reset_phases();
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

  // Drop count saturation
  bit          flood_busy = 1'b0;
  logic [15:0] dropped_read = '0;

  // Every word carries in_first and in_last, so each one opens a burst and drops it
  task automatic send_drops(input int count);
    bit taken;
    for (int n = 0; n < count; n++)
      put_word(random32(), 1'b1, 1'b1, 16'(random32()), taken);
  endtask

  // Open a burst, then drop it and the next word's own burst in one cycle
  task automatic send_double_drop();
    bit taken;
    put_word(random32(), 1'b1, 1'b0, 16'(random32()), taken);
    put_word(random32(), 1'b1, 1'b1, 16'(random32()), taken);
  endtask

  // Read DROPPED once the copy has settled
  task automatic check_dropped(input logic [15:0] expected, input string what);
    logic [31:0] data;
    repeat (STATUS_DELAY + 2) @(negedge pclk);
    apb_read(DROPPED_ADDR, data);
    dropped_read = data[15:0];
    if (data !== {16'h0, expected})
      fail($sformatf("%s: DROPPED read %h, expected %h", what, data, expected));
    else
      note($sformatf("%s: DROPPED %h", what, data[15:0]));
  endtask

  // Send drops while DROPPED is polled. A count that wraps shows as a read below the one before.
  task automatic flood_drops(input int count, input logic [15:0] expected, input string what);
    logic [31:0] data;
    int          reads = 0;
    flood_busy = 1'b1;
    fork
      begin
        send_drops(count);
        flood_busy = 1'b0;
      end
    join_none
    while (flood_busy) begin
      apb_read(DROPPED_ADDR, data);
      reads++;
      if (data[15:0] < dropped_read)
        fail($sformatf("%s: DROPPED fell from %h to %h", what, dropped_read, data[15:0]));
      dropped_read = data[15:0];
    end
    note($sformatf("%s: %0d drops sent, DROPPED read %0d times meanwhile", what, count, reads));
    check_dropped(expected, what);
  endtask

  // DROPPED flooded past 65,535 at one drop per cycle
  task automatic test_drop_saturation();
    logic [15:0] zero [4] = '{4{16'h0}};

    start_up(1'b0);
    check_counters(zero, 0, 0, 0, 0, "start-up");

    // Count below saturation
    note("drops below saturation");
    flood_drops(40000, 16'd40000, "40000 drops");
    flood_drops(65534 - 40000, 16'hFFFE, "65534 drops");

    // Two drops in one cycle at 0xFFFE and at 0xFFFF
    note("two drops in one cycle");
    send_double_drop();
    check_dropped(16'hFFFF, "two drops at fffe");
    send_double_drop();
    check_dropped(16'hFFFF, "two drops at ffff");

    // Every kind of drop after saturation
    note("drops after saturation");
    send_words(5, 100, 0, -1, 16'(random32()));
    send_words(7, 51, 0, 50, 16'(random32()));
    send_words(10, 258, 0, -1, 16'(random32()));
    flood_drops(1000, 16'hFFFF, "1003 drops after saturation");

    // An APB reset alone leaves the count in the core
    note("presetn alone at saturation");
    apb_reset(APB_RESET_MIN);
    check_dropped(16'hFFFF, "after presetn alone");

    // Good bursts still go through, one to each instance, and drops leave the other counters alone
    note("good bursts after saturation");
    send_cases(3, 4);
    wait_results(4, burst_time(4), "good bursts after saturation");
    check_counters(zero, 16'hFFFF, 0, 4, 4, "after saturation");

    // A core reset clears the count, and counting starts again
    note("core reset");
    core_reset(CORE_RESET_MIN);
    wait_ready(2000, "after the core reset");
    check_counters(zero, 0, 0, 0, 0, "after the core reset");
    send_double_drop();
    check_dropped(16'd2, "two drops after the core reset");

    // Saturate again one drop at a time, polling across 0xFFFF
    note("one drop at a time past saturation");
    flood_drops(70000, 16'hFFFF, "70002 drops after the core reset");
    wait_idle("drop saturation");
  endtask

  // APB access rules and the ACCESS_ERROR flag
  logic [31:0] expected_registers [logic [11:0]];
  logic [31:0] expected_status = '0;

  function automatic string register_name(logic [11:0] addr);
    case (addr)
      ID_ADDR:          return "ID";
      BASE_ADDR:        return "DOPPLER_BASE";
      DELTA_ADDR:       return "DOPPLER_DELTA";
      FORGET_ADDR:      return "FORGET";
      COMMIT_ADDR:      return "COMMIT";
      STATUS_ADDR:      return "STATUS";
      BIST_CTRL_ADDR:   return "BIST_CTRL";
      BIST_RESULT_ADDR: return "BIST_RESULT";
      DROPPED_ADDR:     return "DROPPED";
      DISCARDED_ADDR:   return "DISCARDED";
      ACCEPTED_ADDR:    return "ACCEPTED";
      SENT_ADDR:        return "SENT";
      default:          return $sformatf("offset %h", addr);
    endcase
  endfunction

  // Make an access that must be refused, and check that it has no wait state and reads 0
  task automatic refuse_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    bit          slverr;
    int          waits;
    bit          aborted;
    string       what;
    what = write ? $sformatf("write %h to %s", wdata, register_name(addr)) : {"read of ", register_name(addr)};
    apb_access(write, addr, wdata, rdata, slverr, waits, aborted);
    if (aborted || slverr !== 1'b1 || waits != 0)
      fail($sformatf("%s: pslverr %b after %0d wait cycles, expected pslverr 1", what, slverr, waits));
    if (!write && rdata !== '0)
      fail($sformatf("%s: refused read returned %h", what, rdata));
  endtask

  // Read STATUS and compare the whole word, with ACCESS_ERROR as given
  task automatic expect_status(input bit flag, input string what, input bit immediate = 1'b0);
    logic [31:0] rdata;
    logic [31:0] expected;
    bit          slverr;
    int          waits;
    bit          aborted;
    expected = expected_status | (32'(flag) << ACCESS_ERROR);
    apb_access(1'b0, STATUS_ADDR, '0, rdata, slverr, waits, aborted, immediate);
    if (aborted || slverr || waits != 0)
      fail($sformatf("%s: STATUS read with pslverr %b after %0d wait cycles", what, slverr, waits));
    else if (rdata !== expected)
      fail($sformatf("%s: STATUS read %h, expected %h", what, rdata, expected));
  endtask

  // Read every readable register but STATUS, each a legal access
  task automatic check_registers(input string what);
    foreach (expected_registers[addr])
      apb_expect(addr, expected_registers[addr], {what, ": ", register_name(addr)});
  endtask

  // Write the RW registers with the values they hold, as legal writes
  task automatic rewrite_registers();
    apb_write(BASE_ADDR, expected_registers[BASE_ADDR]);
    apb_write(DELTA_ADDR, expected_registers[DELTA_ADDR]);
    apb_write(FORGET_ADDR, expected_registers[FORGET_ADDR]);
  endtask

  task automatic expect_set(input set_mask_t set);
    expected_registers[BASE_ADDR] = set == ALT_SET ? alt_base : DEFAULT_BASE;
    expected_registers[DELTA_ADDR] = set == ALT_SET ? alt_delta : DEFAULT_DELTA;
    expected_registers[FORGET_ADDR] = set == ALT_SET ? alt_forget : DEFAULT_FORGET;
  endtask

  task automatic expect_counters(input int dropped, input int discarded, input int accepted, input int sent);
    expected_registers[DROPPED_ADDR] = dropped;
    expected_registers[DISCARDED_ADDR] = discarded;
    expected_registers[ACCEPTED_ADDR] = accepted;
    expected_registers[SENT_ADDR] = sent;
  endtask

  // Assert presetn a quarter cycle into the setup or the access phase of an access, and release it after
  // its minimum length
  task automatic cut_by_presetn(input bit access_phase, input bit write, input logic [11:0] addr,
                                output bit slverr, output bit aborted);
    logic [31:0] rdata;
    int          waits;
    fork
      apb_access(write, addr, 32'h0, rdata, slverr, waits, aborted);
      begin
        if (access_phase)
          @(apb_access_phase);
        else
          @(apb_setup_phase);
        #(PCLK_PERIOD / 4.0);
        presetn = 1'b0;
      end
    join
    repeat (APB_RESET_MIN) @(posedge pclk);
    #(PCLK_PERIOD / 4.0);
    presetn = 1'b1;
  endtask

  // After presetn the flag reads 0, and the first accesses are served as after any APB reset
  task automatic check_after_presetn(input string what);
    logic [31:0] rdata;
    bit          slverr;
    int          waits;
    bit          aborted;
    apb_access(1'b0, STATUS_ADDR, '0, rdata, slverr, waits, aborted, 1'b1);
    if (aborted || slverr || waits > 3 || rdata[ACCESS_ERROR] !== 1'b0)
      fail($sformatf("%s: first STATUS read %h, pslverr %b after %0d wait cycles, expected ACCESS_ERROR 0", what,
                     rdata, slverr, waits));
    refuse_access(1'b1, ID_ADDR, ~ID_VALUE);
    wait_ready(2000, what);
    repeat (STATUS_DELAY + 2) @(negedge pclk);
    expect_set(DEFAULT_SET);
    check_registers(what);
    expected_status = 32'h0000_0007;
    expect_status(1'b1, {what, ": first STATUS read after a write to ID"});
    expect_status(1'b0, {what, ": second STATUS read"});
  endtask

  task automatic test_access_error();
    logic [11:0] read_only [7];
    logic [31:0] status;
    logic [31:0] value;
    logic [31:0] rdata;
    bit          slverr;
    int          waits;
    bit          aborted;
    bit          held;
    bit          complete;

    start_up(1'b0);
    expected_registers[ID_ADDR] = ID_VALUE;
    expected_registers[BIST_RESULT_ADDR] = 32'h0;
    expect_set(DEFAULT_SET);
    expect_counters(0, 0, 0, 0);

    // No error since reset, and COMMIT_DONE set by the reset-value set
    note("access error flag after reset");
    repeat (STATUS_DELAY + 2) @(negedge pclk);
    expected_status = 32'h0000_0007;
    expect_status(1'b0, "after start-up");

    // Legal accesses of every kind answer without pslverr and leave the flag at 0
    note("legal accesses");
    check_registers("after start-up");
    apb_write(BASE_ADDR, 32'h1234_5678);
    apb_write(DELTA_ADDR, 32'hFEDC_BA98);
    apb_write(FORGET_ADDR, 32'hFFFF_FF5A);
    apb_expect(BASE_ADDR, 32'h1234_5678, "DOPPLER_BASE read back");
    apb_expect(DELTA_ADDR, 32'hFEDC_BA98, "DOPPLER_DELTA read back");
    apb_expect(FORGET_ADDR, 32'h0000_005A, "FORGET read back");
    commit_set(DEFAULT_SET);
    expected_status = 32'h0000_0007;
    expect_status(1'b0, "after legal accesses");

    // Give every counter a value, and end a BIST session started over APB
    note("traffic and a BIST session before the errors");
    send_words(0, 1, 0, 0, new_desc());
    send_burst(1, new_desc(), complete);
    wait_results(1, burst_time(1), "burst before the errors");
    send_words(2, 100, 0, -1, new_desc());
    bist_apb_start();
    wait_status(BIST_BUSY, 1'b1, 40, "APB session start");
    bist_window = bist_open;
    bist_wait_done(int'(4 * PCLK_PERIOD / clk_period) + 3, "APB session");
    wait_ready(200, "after the session");
    repeat (STATUS_DELAY + 2) @(negedge pclk);
    expect_counters(1, 1, 1, 1);
    check_registers("before the errors");
    expected_status = 32'h0000_0017;
    expect_status(1'b0, "before the errors");

    // Writes to read-only registers, each with the complement of what it holds
    note("writes to read-only registers");
    read_only = '{ID_ADDR, STATUS_ADDR, BIST_RESULT_ADDR, DROPPED_ADDR, DISCARDED_ADDR, ACCEPTED_ADDR, SENT_ADDR};
    foreach (read_only[i]) begin
      value = read_only[i] == STATUS_ADDR ? expected_status : expected_registers[read_only[i]];
      refuse_access(1'b1, read_only[i], ~value);
      check_registers({"after a write to ", register_name(read_only[i])});
      rewrite_registers();
      expect_status(1'b1, {"first STATUS read after a write to ", register_name(read_only[i])});
      expect_status(1'b0, {"second STATUS read after a write to ", register_name(read_only[i])});
    end
    if (bist_done !== 1'b1)
      fail("bist_done fell during the writes to read-only registers");

    // A COMMIT read commits nothing: COMMIT_DONE stays 1 and a burst sent next uses the default set
    note("read of COMMIT with the alternative set written");
    load_set(ALT_SET);
    expect_set(ALT_SET);
    refuse_access(1'b0, COMMIT_ADDR, '0);
    expect_status(1'b1, "STATUS right after a read of COMMIT", 1'b1);
    expect_status(1'b0, "second STATUS read after a read of COMMIT");
    check_registers("after a read of COMMIT");
    west_sets = DEFAULT_SET;
    send_burst(3, new_desc(), complete);
    wait_results(2, burst_time(1), "burst after a read of COMMIT");
    repeat (STATUS_DELAY + 2) @(negedge pclk);
    expect_counters(1, 1, 2, 2);
    check_registers("after the burst");
    load_set(DEFAULT_SET);
    expect_set(DEFAULT_SET);

    // A BIST_CTRL read starts no session: BIST_DONE and bist_done stay 1 and no burst is discarded
    note("read of BIST_CTRL");
    refuse_access(1'b0, BIST_CTRL_ADDR, '0);
    expect_status(1'b1, "STATUS right after a read of BIST_CTRL", 1'b1);
    expect_status(1'b0, "second STATUS read after a read of BIST_CTRL");
    wait_cycles(300);
    if (bist_done !== 1'b1 || in_ready !== 1'b1)
      fail($sformatf("bist_done %b, in_ready %b 300 cycles after a read of BIST_CTRL", bist_done, in_ready));
    check_registers("after a read of BIST_CTRL");
    expect_status(1'b0, "300 cycles after a read of BIST_CTRL");

    // Offsets outside the map, one read at once followed by STATUS, then two errors before one STATUS read
    note("offsets outside the map");
    refuse_access(1'b0, 12'h030, '0);
    expect_status(1'b1, "STATUS right after a read of offset 030", 1'b1);
    expect_status(1'b0, "second STATUS read after a read of offset 030");
    refuse_access(1'b1, 12'h800, 32'hDEAD_BEEF);
    refuse_access(1'b0, 12'hFFC, '0);
    check_registers("after two accesses outside the map");
    rewrite_registers();
    expect_status(1'b1, "first STATUS read after two accesses outside the map");
    expect_status(1'b0, "second STATUS read after two accesses outside the map");

    // A flag set before a core reset is kept through it
    note("rst_n alone with the flag set, and core registers during the reset");
    refuse_access(1'b1, ID_ADDR, 32'h0);
    @(negedge clk);
    rst_n = 1'b0;
    lose_all("core reset");
    wait_cycles(int'(20 * PCLK_PERIOD / clk_period));
    apb_read(STATUS_ADDR, status);
    if (status[ACCESS_ERROR] !== 1'b1 || status[CORE_READY] !== 1'b0)
      fail($sformatf("first STATUS read in a core reset after a write to ID: %h, expected ACCESS_ERROR 1, CORE_READY 0",
                     status));
    apb_read(STATUS_ADDR, status);
    if (status[ACCESS_ERROR] !== 1'b0 || status[CORE_READY] !== 1'b0)
      fail($sformatf("second STATUS read in a core reset: %h, expected ACCESS_ERROR 0, CORE_READY 0", status));

    // A core register read in the reset sets the flag, and legal accesses leave it
    refuse_access(1'b0, ACCEPTED_ADDR, '0);
    apb_expect(ID_ADDR, ID_VALUE, "ID in a core reset");
    apb_expect(BASE_ADDR, DEFAULT_BASE, "DOPPLER_BASE in a core reset");
    rewrite_registers();
    apb_read(STATUS_ADDR, status);
    if (status[ACCESS_ERROR] !== 1'b1 || status[CORE_READY] !== 1'b0)
      fail($sformatf("first STATUS read after a read of ACCEPTED in a core reset: %h", status));
    apb_read(STATUS_ADDR, status);
    if (status[ACCESS_ERROR] !== 1'b0)
      fail($sformatf("second STATUS read after a read of ACCEPTED in a core reset: %h", status));

    // A core register write in the reset sets it, and the release leaves it
    refuse_access(1'b1, BIST_CTRL_ADDR, 32'h1);
    while (cycle < reset_fell + 300)
      @(negedge clk);
    rst_n = 1'b1;
    wait_ready(2000, "after the core reset");
    repeat (STATUS_DELAY + 2) @(negedge pclk);
    expected_status = 32'h0000_0007;
    expect_status(1'b1, "first STATUS read after a write to BIST_CTRL in a core reset");
    expect_status(1'b0, "second STATUS read after the core reset");
    expect_counters(0, 0, 0, 0);
    check_registers("after the core reset");
    if (bist_done !== 1'b0)
      fail("a BIST_CTRL write during the core reset started a session");

    // presetn clears the flag
    note("presetn alone with the flag set");
    refuse_access(1'b1, SENT_ADDR, 32'hFFFF_FFFF);
    apb_reset(APB_RESET_MIN);
    apb_read(STATUS_ADDR, status);
    if (status[ACCESS_ERROR] !== 1'b0)
      fail($sformatf("first STATUS read after presetn: %h, expected ACCESS_ERROR 0", status));
    wait_status(CORE_READY, 1'b1, 100, "after presetn");
    repeat (STATUS_DELAY + 2) @(negedge pclk);
    expected_status = 32'h0000_0007;
    expect_status(1'b0, "after presetn");
    check_registers("after presetn");

    // A COMMIT held right behind another one and ended by a long core reset, with the flag read inside it
    note("long core reset while a COMMIT write is held right behind another");
    apb_write(COMMIT_ADDR, 32'h1);
    held = 1'b0;
    fork
      apb_access(1'b1, COMMIT_ADDR, 32'h1, rdata, slverr, waits, aborted, 1'b1);
      begin
        @(apb_access_phase);
        if (apb_pready !== 1'b1) begin
          held = 1'b1;
          @(negedge clk);
          rst_n = 1'b0;
          lose_all("core reset");
        end
      end
    join
    if (!held)
      fail("the COMMIT right behind another was not held, so the core reset could not meet it");
    else if (aborted || slverr !== 1'b1)
      fail($sformatf("held COMMIT ended by a core reset: pslverr %b after %0d wait cycles, expected pslverr 1",
                     slverr, waits));
    else
      note($sformatf("held COMMIT ended by the core reset with pslverr 1 after %0d wait cycles", waits));

    // COMMIT_DONE keeps its value through rst_n, and the ports do not show whether the first transfer had
    // ended, so that bit alone is left out here
    wait_cycles(int'(4 * PCLK_PERIOD / clk_period));
    apb_read(STATUS_ADDR, status);
    if ((status & ~(32'h1 << COMMIT_DONE)) !== 32'h0000_0040)
      fail($sformatf("first STATUS read in the core reset that ended a held COMMIT: %h, expected %h", status,
                     32'h0000_0040 | (status & (32'h1 << COMMIT_DONE))));
    apb_read(STATUS_ADDR, status);
    if ((status & ~(32'h1 << COMMIT_DONE)) !== 32'h0000_0000)
      fail($sformatf("second STATUS read in the core reset that ended a held COMMIT: %h, expected %h", status,
                     status & (32'h1 << COMMIT_DONE)));
    while (cycle < reset_fell + 300)
      @(negedge clk);
    rst_n = 1'b1;
    wait_ready(2000, "after the long core reset");
    repeat (STATUS_DELAY + 2) @(negedge pclk);
    expect_status(1'b0, "after the long core reset that ended a held COMMIT");
    check_registers("after the long core reset that ended a held COMMIT");

    // A COMMIT held behind the handshake of another one and ended by a short core reset
    note("core reset while a COMMIT write is held behind a transfer");
    load_set(ALT_SET);
    apb_write(COMMIT_ADDR, 32'h1);
    apb_access(1'b1, FORGET_ADDR, DEFAULT_FORGET, rdata, slverr, waits, aborted, 1'b1);
    held = 1'b0;
    fork
      apb_access(1'b1, COMMIT_ADDR, 32'h1, rdata, slverr, waits, aborted, 1'b1);
      begin
        @(apb_access_phase);
        if (apb_pready !== 1'b1) begin
          held = 1'b1;
          core_reset(CORE_RESET_MIN);
        end
      end
    join
    if (!held)
      fail("the second COMMIT was not held, so the core reset could not meet it");
    else if (aborted || slverr !== 1'b1)
      fail($sformatf("held COMMIT ended by a core reset: pslverr %b after %0d wait cycles, expected pslverr 1",
                     slverr, waits));
    else
      note($sformatf("held COMMIT ended by the core reset with pslverr 1 after %0d wait cycles", waits));
    wait_ready(2000, "after the held COMMIT");
    repeat (STATUS_DELAY + 2) @(negedge pclk);
    expected_status = 32'h0000_0007;
    expect_status(1'b1, "first STATUS read after a held COMMIT ended by a core reset");
    expect_status(1'b0, "second STATUS read after a held COMMIT ended by a core reset");
    expect_set(ALT_SET);
    expected_registers[FORGET_ADDR] = DEFAULT_FORGET;
    expect_counters(0, 0, 0, 0);
    check_registers("after a held COMMIT ended by a core reset");

    // The refused write committed nothing: the core runs on the first commit's set
    west_sets = ALT_SET;
    send_burst(5, new_desc(), complete);
    wait_results(3, burst_time(1), "burst after the refused COMMIT");
    west_sets = DEFAULT_SET;
    commit_set(DEFAULT_SET);
    expect_counters(0, 0, 1, 1);

    // presetn cutting the access phase or the setup phase of a refused access, with and without an error
    // waiting in the flag
    note("presetn in the access phase of a write to ID");
    cut_by_presetn(1'b1, 1'b1, ID_ADDR, slverr, aborted);
    if (aborted || slverr !== 1'b1)
      fail($sformatf("write to ID cut by presetn: pslverr %b, aborted %b before the cut, expected pslverr 1",
                     slverr, aborted));
    check_after_presetn("presetn in the access phase of a write to ID");

    note("presetn in the access phase of a read of COMMIT, with an error before");
    refuse_access(1'b1, SENT_ADDR, 32'h0);
    cut_by_presetn(1'b1, 1'b0, COMMIT_ADDR, slverr, aborted);
    if (aborted || slverr !== 1'b1)
      fail($sformatf("read of COMMIT cut by presetn: pslverr %b, aborted %b before the cut, expected pslverr 1",
                     slverr, aborted));
    check_after_presetn("presetn in the access phase of a read of COMMIT");

    note("presetn in the setup phase of a write to STATUS, with an error before");
    refuse_access(1'b0, 12'h030, '0);
    cut_by_presetn(1'b0, 1'b1, STATUS_ADDR, slverr, aborted);
    if (!aborted)
      fail($sformatf("write to STATUS cut by presetn in its setup phase completed with pslverr %b", slverr));
    check_after_presetn("presetn in the setup phase of a write to STATUS");

    // Both resets with an error waiting: together, rst_n first and presetn first
    note("both resets together with an error before");
    expect_counters(0, 0, 0, 0);
    refuse_access(1'b1, ID_ADDR, 32'h0);
    @(negedge clk);
    rst_n = 1'b0;
    presetn = 1'b0;
    lose_all("both resets");
    #(PCLK_PERIOD * APB_RESET_MIN);
    rst_n = 1'b1;
    presetn = 1'b1;
    check_after_presetn("both resets together");

    // With the core still in reset after presetn, no set can be applied and every STATUS bit reads 0
    note("rst_n, then presetn one pclk cycle later and released first, with an error before");
    refuse_access(1'b1, ACCEPTED_ADDR, 32'h0);
    @(negedge clk);
    rst_n = 1'b0;
    lose_all("both resets");
    #(PCLK_PERIOD);
    apb_reset(APB_RESET_MIN);
    repeat (4) @(negedge pclk);
    expected_status = 32'h0000_0000;
    expect_status(1'b0, "STATUS in a core reset after presetn");
    rst_n = 1'b1;
    check_after_presetn("rst_n, then presetn");

    note("presetn, then rst_n three core cycles later, with an error before");
    refuse_access(1'b0, BIST_CTRL_ADDR, '0);
    presetn = 1'b0;
    wait_cycles(3);
    rst_n = 1'b0;
    lose_all("both resets");
    wait_cycles(CORE_RESET_MIN);
    presetn = 1'b1;
    wait_cycles(3);
    rst_n = 1'b1;
    check_after_presetn("presetn, then rst_n");

    // A held COMMIT ended with pslverr by a core reset, and presetn before the access phase ends
    note("core reset ending a held COMMIT, and presetn in its access phase");
    apb_write(COMMIT_ADDR, 32'h1);
    apb_access(1'b1, FORGET_ADDR, DEFAULT_FORGET, rdata, slverr, waits, aborted, 1'b1);
    held = 1'b0;
    fork
      apb_access(1'b1, COMMIT_ADDR, 32'h1, rdata, slverr, waits, aborted, 1'b1);
      begin
        @(apb_access_phase);
        if (apb_pready !== 1'b1) begin
          held = 1'b1;
          @(negedge clk);
          rst_n = 1'b0;
          lose_all("core reset");
          @(posedge apb_pslverr);
          #(PCLK_PERIOD / 4.0);
          presetn = 1'b0;
        end
      end
    join
    if (!held)
      fail("the second COMMIT was not held, so the core reset could not meet it");
    else if (!aborted)
      fail($sformatf("held COMMIT with presetn in its access phase completed with pslverr %b", slverr));
    else
      note($sformatf("held COMMIT cut by presetn after %0d wait cycles", waits));
    repeat (APB_RESET_MIN) @(posedge pclk);
    #(PCLK_PERIOD / 4.0);
    rst_n = 1'b1;
    presetn = 1'b1;
    check_after_presetn("presetn in the access phase of a held COMMIT");

    // Traffic after the errors, one burst to each instance
    send_cases(4, 4);
    wait_results(7, burst_time(4), "bursts after the errors");
    wait_idle("access errors");
  endtask

  task automatic run_test(input string name);
    case (name)
      "workload":        test_workload();
      "uncontended":     test_uncontended();
      "doppler":         test_doppler();
      "config":          test_config();
      "framing":         test_framing();
      "bist":            test_bist();
      "bist_traffic":    test_bist_traffic();
      "bist_grant":      test_bist_grant();
      "resets":          test_resets();
      "resets_commit":   test_resets_commit();
      "drop_saturation": test_drop_saturation();
      "access_error":    test_access_error();
      default:           fail($sformatf("no run named %s", name));
    endcase
  endtask
