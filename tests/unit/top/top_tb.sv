// Top-level unit bench

module top_tb;
  import msdd_pkg::*;

  localparam real CLK_HALF = 3.255;
  localparam real PCLK_HALF = 10.0;

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   in_valid = 1'b0;
  logic                   in_first = 1'b0;
  logic                   in_last = 1'b0;
  logic [WORD_W-1:0]      in_data = '0;
  logic [DESC_W-1:0]      in_desc = '0;
  logic                   in_ready;
  logic                   out_valid;
  logic                   out_first;
  logic [WORD_W-1:0]      out_data;
  logic                   pclk = 1'b0;
  logic                   presetn = 1'b0;
  logic [11:0]            apb_paddr = '0;
  logic                   apb_psel = 1'b0;
  logic                   apb_penable = 1'b0;
  logic                   apb_pwrite = 1'b0;
  logic [31:0]            apb_pwdata = '0;
  logic [31:0]            apb_prdata;
  logic                   apb_pready;
  logic                   apb_pslverr;
  logic                   test_mode = 1'b0;
  logic                   scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic                   bist_start = 1'b0;
  logic                   bist_done;
  logic                   bist_fail;

  msdd_top dut (.*);

  always #(CLK_HALF) clk = ~clk;
  always #(PCLK_HALF) pclk = ~pclk;

  int    errors = 0;
  int    cycle = 0;
  string test;

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic fail(input string message);
    $display("top_tb: ERROR at cycle %0d: %s", cycle, message);
    errors++;
  endtask

  task automatic clocks(input int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  task automatic pclocks(input int count);
    repeat (count) @(posedge pclk);
    #1;
  endtask

  // APB master
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] BASE = 12'h004;
  localparam logic [11:0] DELTA = 12'h008;
  localparam logic [11:0] FORGET = 12'h00C;
  localparam logic [11:0] COMMIT = 12'h010;
  localparam logic [11:0] STATUS = 12'h014;
  localparam logic [11:0] BIST_CTRL = 12'h018;
  localparam logic [11:0] BIST_RESULT = 12'h01C;
  localparam logic [11:0] DROPPED = 12'h020;
  localparam logic [11:0] DISCARDED = 12'h024;
  localparam logic [11:0] ACCEPTED = 12'h028;
  localparam logic [11:0] SENT = 12'h02C;

  logic [31:0] apb_rdata;
  logic        apb_error;
  int          apb_waits;

  task automatic apb(input logic write, input logic [11:0] address, input logic [31:0] data);
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    apb_waits = 0;
    forever begin
      @(negedge pclk);
      if (apb_pready)
        break;
      apb_waits++;
      if (apb_waits > 1000) begin
        fail("APB access never completed");
        break;
      end
    end
    apb_rdata = apb_prdata;
    apb_error = apb_pslverr;
    @(posedge pclk);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value, input logic error = 1'b0);
    apb(1'b0, address, 32'd0);
    if (apb_rdata !== value || apb_error !== error || apb_waits != 0)
      fail($sformatf("read %03h gave %08h error %0d after %0d waits, expected %08h error %0d",
                     address, apb_rdata, apb_error, apb_waits, value, error));
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] value, input logic error = 1'b0);
    apb(1'b1, address, value);
    if (apb_error !== error)
      fail($sformatf("write %03h gave error %0d, expected %0d", address, apb_error, error));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    apb(1'b0, address, 32'd0);
    value = apb_rdata;
  endtask

  task automatic wait_status(input int bit_index, input logic level, input int limit = 20000);
    logic [31:0] value;
    int          tries = 0;
    do begin
      read_register(STATUS, value);
      tries++;
    end while (value[bit_index] !== level && tries < limit);
    if (value[bit_index] !== level)
      fail($sformatf("STATUS bit %0d never became %0d", bit_index, level));
  endtask

  // West source
  int                bursts_opened = 0;
  logic [WORD_W-1:0] expected [logic [DESC_W-1:0]][$];
  bit                optional [logic [DESC_W-1:0]];
  logic [31:0]       base_in_use = DOPPLER_BASE_RESET;

  task automatic send_word(input logic first, input logic last, input logic [WORD_W-1:0] data,
                           input logic [DESC_W-1:0] desc);
    // Drive the word from a falling edge, and take the in_ready that the next rising edge samples
    @(negedge clk);
    in_valid = 1'b1;
    in_first = first;
    in_last = last;
    in_data = data;
    in_desc = desc;
    while (in_ready !== 1'b1)
      @(negedge clk);
    @(posedge clk);
    #1;
    in_valid = 1'b0;
    in_first = 1'b0;
    in_last = 1'b0;
  endtask

  function automatic logic [WORD_W-1:0] sample(input logic [DESC_W-1:0] desc, input int index);
    return {desc, 16'(index * 7 + 3)} ^ 32'h5A5A_0000;
  endfunction

  // Send a burst of the given length; a well-formed one is expected back
  task automatic send_burst(input logic [DESC_W-1:0] desc, input int length = SYMBOLS,
                            input logic expect_result = 1'b1, input logic may_be_lost = 1'b0);
    for (int k = 0; k < length; k++)
      send_word(k == 0, k == length - 1, sample(desc, k), desc);
    if (length >= 1)
      bursts_opened++;
    if (expect_result && length == SYMBOLS) begin
      expected[desc] = {};
      expected[desc].push_back({desc, base_in_use[4:0], sample(desc, 1)[10:0]});
      for (int w = 1; w < RESULT_WORDS; w++)
        expected[desc].push_back(sample(desc, (w - 1) * 32));
      if (may_be_lost)
        optional[desc] = 1'b1;
    end
  endtask

  // East sink
  int                results = 0;
  int                words = 0;
  logic [WORD_W-1:0] received [$];

  always @(negedge clk) begin
    if (!out_valid) begin
      if (out_first || out_data != '0)
        fail("out_first or out_data not 0 while out_valid is 0");
      if (words != 0)
        fail($sformatf("result cut short after %0d words", words));
      words = 0;
    end else begin
      if (out_first != (words == 0))
        fail("out_first misplaced");
      received.push_back(out_data);
      words++;
      if (words == RESULT_WORDS) begin
        if (!expected.exists(out_data[WORD_W-1 -: DESC_W]) && !expected.exists(received[0][31:16]))
          fail($sformatf("unexpected result %08h", received[0]));
        else if (received != expected[received[0][31:16]])
          fail($sformatf("result for descriptor %04h differs", received[0][31:16]));
        else begin
          expected.delete(received[0][31:16]);
          optional.delete(received[0][31:16]);
        end
        received = {};
        words = 0;
        results++;
      end
    end
  end

  // Every change of a queue macro's BIST enable is fenced by idle cycles
  for (genvar s = 0; s < QUEUE_SLOTS; s++) begin : g_guard
    logic en_before;
    logic quiet_before;
    always @(posedge clk) begin
      en_before <= dut.u_queue.g_slot[s].u_sram.bist_en_pin;
      quiet_before <= !dut.u_queue.g_slot[s].u_sram.men && !dut.u_queue.g_slot[s].u_sram.bist_men;
      if (dut.u_queue.g_slot[s].u_sram.bist_en_pin != en_before &&
          !(quiet_before && !dut.u_queue.g_slot[s].u_sram.men && !dut.u_queue.g_slot[s].u_sram.bist_men))
        fail($sformatf("slot %0d BIST enable changed without idle cycles", s));
    end
  end

  // The n-th dispatched burst goes to instance n mod 4
  int turn = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      turn <= 0;
    end else begin
      for (int i = 0; i < DETECTORS; i++) begin
        if (dut.bus_valid[0][i] && dut.bus_first[0][i]) begin
          if (i != turn % DETECTORS)
            fail($sformatf("burst sent to instance %0d out of turn", i));
          turn <= turn + 1;
        end
      end
    end
  end

  // in_ready never falls inside a burst while no session starts
  logic inside_burst = 1'b0;

  always @(posedge clk) begin
    if (!rst_n || dut.hold)
      inside_burst <= 1'b0;
    else if (in_valid && in_ready)
      inside_burst <= in_first ? !in_last : (inside_burst && !in_last);
    if (inside_burst && !in_ready && !dut.hold && rst_n)
      fail("in_ready fell inside a burst");
  end

  // Status copies follow the core within 14 pclk cycles, leaving two for the read
  int stale = 0;

  always @(posedge pclk) begin
    if (dut.core_alive && dut.apb_rst_n &&
        (dut.status_dropped != dut.dropped || dut.status_accepted != dut.accepted ||
         dut.status_sent != dut.sent || dut.status_discarded != dut.discarded))
      stale++;
    else
      stale = 0;
    if (stale == 15)
      fail("status copy older than 14 pclk cycles");
  end

  task automatic start_clocks();
    clocks(5);
    rst_n = 1'b1;
    presetn = 1'b1;
    wait_status(2, 1'b1);
  endtask

  task automatic wait_results(input int limit = 40000);
    int waited = 0;
    while (expected.size() != optional.size() && waited < limit) begin
      clocks(1);
      waited++;
    end
    if (expected.size() != optional.size())
      fail($sformatf("%0d results missing", expected.size() - optional.size()));
  endtask

  task automatic check_counters(input int dropped, input int discarded, input int accepted, input int sent);
    pclocks(20);
    expect_read(DROPPED, dropped);
    expect_read(DISCARDED, discarded);
    expect_read(ACCEPTED, accepted);
    expect_read(SENT, sent);
  endtask

  // Register map
  task automatic test_regs();
    logic [31:0] value;
    $display("top_tb: register map");
    start_clocks();
    expect_read(ID, 32'h4D53_4444);
    expect_read(BASE, DOPPLER_BASE_RESET);
    expect_read(DELTA, DOPPLER_DELTA_RESET);
    expect_read(FORGET, 32'(FORGET_RESET));
    wait_status(1, 1'b1);
    pclocks(20);
    expect_read(STATUS, 32'h0000_0007);
    expect_read(BIST_RESULT, 32'd0);
    expect_read(DROPPED, 32'd0);
    expect_read(DISCARDED, 32'd0);
    expect_read(ACCEPTED, 32'd0);
    expect_read(SENT, 32'd0);

    expect_write(BASE, 32'h1234_5678);
    expect_write(DELTA, 32'h8765_4321);
    expect_write(FORGET, 32'hFFFF_FF3C);
    expect_read(BASE, 32'h1234_5678);
    expect_read(DELTA, 32'h8765_4321);
    expect_read(FORGET, 32'h0000_003C);

    // Writes to read-only registers are refused: they answer with an error and change nothing
    expect_write(ID, 32'hFFFF_FFFF, 1'b1);
    expect_write(STATUS, 32'hFFFF_FFFF, 1'b1);
    expect_write(SENT, 32'hFFFF_FFFF, 1'b1);
    expect_read(ID, 32'h4D53_4444);
    expect_read(SENT, 32'd0);

    // Reads of write-only registers are refused: they answer with an error and read 0
    expect_read(COMMIT, 32'd0, 1'b1);
    expect_read(BIST_CTRL, 32'd0, 1'b1);

    // Unknown offsets
    expect_read(12'h030, 32'd0, 1'b1);
    expect_read(12'h006, 32'd0, 1'b1);
    expect_read(12'hFFC, 32'd0, 1'b1);
    expect_write(12'h030, 32'hFFFF_FFFF, 1'b1);
    expect_write(12'h005, 32'hFFFF_FFFF, 1'b1);
    expect_read(BASE, 32'h1234_5678);
    expect_read(DELTA, 32'h8765_4321);

    // COMMIT with bit 0 clear has no effect
    expect_write(COMMIT, 32'hFFFF_FFFE);
    pclocks(20);
    if (dut.cfg_doppler_base !== DOPPLER_BASE_RESET)
      fail("COMMIT without bit 0 changed the core set");
  endtask

  // Commit handshake
  task automatic test_commit();
    logic [31:0] value;
    $display("top_tb: commit handshake");
    start_clocks();
    wait_status(1, 1'b1);
    expect_write(BASE, 32'h0000_0011);
    expect_write(DELTA, 32'h0000_0022);
    expect_write(FORGET, 32'h0000_0033);
    pclocks(20);
    if (dut.cfg_doppler_base !== DOPPLER_BASE_RESET)
      fail("the core set changed before COMMIT");

    // The second COMMIT is held until the first transfer has finished
    expect_write(COMMIT, 32'h1);
    if (apb_waits != 0)
      fail("first COMMIT was held");
    apb(1'b1, COMMIT, 32'h1);
    $display("top_tb: second COMMIT held for %0d cycles", apb_waits);
    if (apb_waits == 0 || apb_error)
      fail("second COMMIT was not held, or ended in an error");
    read_register(STATUS, value);
    if (value[1])
      fail("COMMIT_DONE set before the second set was applied");
    wait_status(1, 1'b1);
    if (dut.cfg_doppler_base !== 32'h11 || dut.cfg_doppler_delta !== 32'h22 || dut.cfg_forget !== 8'h33)
      fail("core set differs from the committed registers");
    base_in_use = 32'h11;

    // A burst searched afterwards uses the new set
    send_burst(16'hC001);
    wait_results();
  endtask

  // Traffic through all four instances
  task automatic test_traffic();
    int low_ready = 0;
    $display("top_tb: traffic");
    start_clocks();
    fork
      begin
        for (int b = 0; b < 24; b++)
          send_burst(16'h1000 + 16'(b));
      end
      begin
        while (expected.size() != 0 || bursts_opened < 24) begin
          clocks(1);
          if (!in_ready && !inside_burst)
            low_ready++;
        end
      end
    join
    wait_results();
    $display("top_tb: in_ready low for lack of space in %0d cycles", low_ready);
    if (low_ready == 0)
      fail("the queue never filled");

    // Malformed bursts and stray words
    send_burst(16'h2001, 10, 1'b0);
    send_word(1'b0, 1'b0, 32'h1, 16'h0);
    send_word(1'b1, 1'b1, 32'h1, 16'h2002);
    bursts_opened++;
    for (int k = 0; k < SYMBOLS; k++)
      send_word(k == 0, 1'b0, sample(16'h2003, k), 16'h2003);
    bursts_opened++;
    send_word(1'b0, 1'b1, 32'h1, 16'h0);

    // An open burst cut short by the next first word
    for (int k = 0; k < 5; k++)
      send_word(k == 0, 1'b0, sample(16'h2005, k), 16'h2005);
    bursts_opened++;
    send_burst(16'h2004);
    wait_results();
    check_counters(4, 0, 25, 25);
    pclocks(20);
    expect_read(STATUS, 32'h0000_0007);
  endtask

  // BIST sessions during traffic
  task automatic test_bist();
    logic [31:0] value;
    int          started;
    int          fail_changed;
    $display("top_tb: BIST");
    start_clocks();

    // Pin session in the middle of traffic, with a planted fault in instance 2
    dut.u_det2.fault = 1'b1;
    fork
      begin
        for (int b = 0; b < 20; b++)
          send_burst(16'h3000 + 16'(b), SYMBOLS, 1'b1, 1'b1);
      end
      begin
        // Start just after the first grant, so that a result is on its way east
        while (dut.grant == '0)
          clocks(1);
        bist_start = 1'b1;
        $display("top_tb: pin session starts, ingest open %0d, %0d queued, %0d held", dut.ingest_open,
                 dut.queue_count, dut.held);
        started = cycle;
        fail_changed = cycle;
        while (!bist_done) begin
          clocks(1);
          if (dut.bist_fail != dut.u_mode.bist_fail)
            fail("bist_fail port differs from its register");
        end
        $display("top_tb: pin session done after %0d cycles, bist_fail %0d", cycle - started, bist_fail);
        if (cycle - started > 6000)
          fail("session longer than 6,000 cycles");
        if (!bist_fail)
          fail("planted fault not reported on bist_fail");
        clocks(50);
        if (!bist_done)
          fail("bist_done fell while bist_start is high");
        bist_start = 1'b0;
        clocks(6);
        if (bist_done)
          fail("bist_done still high after bist_start fell");
        if (!bist_fail)
          fail("bist_fail not held after the session");
      end
    join
    wait_status(0, 1'b1, 100000);
    foreach (optional[desc])
      expected.delete(desc);
    optional.delete();
    pclocks(20);
    expect_read(BIST_RESULT, 32'h0001_0000);
    read_register(STATUS, value);
    if (value[5:3] !== 3'b110)
      fail($sformatf("STATUS %08h after the failing session", value));
    pclocks(20);
    read_register(SENT, value);
    begin
      logic [31:0] discarded;
      read_register(DISCARDED, discarded);
      $display("top_tb: %0d bursts opened, %0d sent, %0d discarded", bursts_opened, value, discarded);
      if (value + discarded != 32'(bursts_opened) || discarded == 0)
        fail("sent and discarded bursts do not add up");
    end

    // Traffic resumes
    send_burst(16'h3100);
    send_burst(16'h3101);
    wait_results();

    // APB session: BIST_DONE clears at the write and rises at the end
    dut.u_det2.fault = 1'b0;
    expect_write(BIST_CTRL, 32'h1);
    read_register(STATUS, value);
    if (value[4])
      fail("BIST_DONE still shows the old session after the start write");
    wait_status(4, 1'b1);
    if (!bist_done || bist_fail)
      fail("APB session did not end with bist_done and a clean bist_fail");
    expect_read(BIST_RESULT, 32'd0);
    clocks(100);
    if (!bist_done)
      fail("bist_done of an APB session fell before the next session");

    // A start during a session is ignored
    expect_write(BIST_CTRL, 32'h1);
    pclocks(50);
    expect_write(BIST_CTRL, 32'h1);
    wait_status(4, 1'b1);
    clocks(7000);
    read_register(STATUS, value);
    if (value[3])
      fail("a start during a session ran a second session");

    send_burst(16'h3200);
    wait_results();
  endtask

  // Resets alone and together
  task automatic test_resets();
    logic [31:0] value;
    $display("top_tb: resets");
    start_clocks();
    expect_write(BASE, 32'h0000_0055);
    expect_write(COMMIT, 32'h1);
    wait_status(1, 1'b1);
    base_in_use = 32'h55;
    send_burst(16'h4000);
    wait_results();

    // Core reset alone, in the middle of a burst
    $display("top_tb: core reset");
    fork
      send_burst(16'h4001, SYMBOLS, 1'b0);
      begin
        clocks(100);
        rst_n = 1'b0;
      end
    join_any
    clocks(4);
    if (in_ready)
      fail("in_ready high during core reset");
    expect_read(DROPPED, 32'd0, 1'b1);
    expect_read(BIST_RESULT, 32'd0, 1'b1);
    expect_write(COMMIT, 32'h1, 1'b1);
    expect_write(BIST_CTRL, 32'h1, 1'b1);
    read_register(STATUS, value);
    if (value[2] || apb_error)
      fail("STATUS during core reset");
    expect_read(BASE, 32'h55);
    rst_n = 1'b1;
    disable fork;
    in_valid = 1'b0;
    clocks(1);
    if (in_ready)
      fail("in_ready rose before the set was applied");
    while (!in_ready)
      clocks(1);
    if (dut.cfg_doppler_base !== 32'h55)
      fail("core did not get the committed set again");
    check_counters(0, 0, 0, 0);
    send_burst(16'h4002);
    wait_results();

    // Held COMMIT while the core enters reset
    $display("top_tb: held COMMIT across a core reset");
    expect_write(COMMIT, 32'h1);
    fork
      apb(1'b1, COMMIT, 32'h1);
      begin
        pclocks(2);
        rst_n = 1'b0;
        clocks(6);
        rst_n = 1'b1;
      end
    join
    if (!apb_error || apb_waits == 0)
      fail("held COMMIT did not end in an error");
    wait_status(2, 1'b1);

    // APB reset alone, with a session running in the core
    $display("top_tb: APB reset");
    bist_start = 1'b1;
    clocks(100);
    presetn = 1'b0;
    pclocks(1);
    if (apb_pready)
      fail("apb_pready high during APB reset");
    pclocks(2);
    if (dut.cfg_doppler_base !== 32'h55)
      fail("core set changed while the APB side is in reset");
    presetn = 1'b1;
    while (!bist_done)
      clocks(1);
    bist_start = 1'b0;
    expect_read(BASE, DOPPLER_BASE_RESET);
    wait_status(1, 1'b1);
    if (dut.cfg_doppler_base !== DOPPLER_BASE_RESET)
      fail("core did not get the reset-value set");
    base_in_use = DOPPLER_BASE_RESET;
    while (!in_ready)
      clocks(1);
    send_burst(16'h4003);
    wait_results();

    // Core reset with bist_start held high: no session afterwards
    $display("top_tb: core reset with bist_start high");
    @(negedge clk);
    rst_n = 1'b0;
    clocks(2);
    bist_start = 1'b1;
    repeat (20) begin
      @(negedge clk);
      if (in_ready || out_valid)
        fail("in_ready or out_valid high during core reset");
    end
    rst_n = 1'b1;
    while (!in_ready)
      clocks(1);
    clocks(200);
    if (dut.session || bist_done)
      fail("a session ran after a reset with bist_start high");
    bist_start = 1'b0;

    // Both
    $display("top_tb: both resets");
    rst_n = 1'b0;
    presetn = 1'b0;
    clocks(10);
    rst_n = 1'b1;
    presetn = 1'b1;
    while (!in_ready)
      clocks(1);
    if (dut.cfg_doppler_base !== DOPPLER_BASE_RESET)
      fail("core set after both resets");
    expect_read(BASE, DOPPLER_BASE_RESET);
    send_burst(16'h4004);
    wait_results();
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "traffic";
    $display("top_tb: start, test %s", test);
    case (test)
      "regs":    test_regs();
      "commit":  test_commit();
      "traffic": test_traffic();
      "bist":    test_bist();
      "resets":  test_resets();
      default:   fail("unknown test");
    endcase
    clocks(100);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $error("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #5ms;
    $error("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
