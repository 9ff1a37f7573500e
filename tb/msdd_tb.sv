// MSDD top-level testbench

module msdd_tb;

  import msdd_pkg::*;
  import msdd_tb_pkg::*;

  // Register map
  localparam logic [11:0] ID_ADDR = 12'h000;
  localparam logic [11:0] BASE_ADDR = 12'h004;
  localparam logic [11:0] DELTA_ADDR = 12'h008;
  localparam logic [11:0] FORGET_ADDR = 12'h00C;
  localparam logic [11:0] COMMIT_ADDR = 12'h010;
  localparam logic [11:0] STATUS_ADDR = 12'h014;
  localparam logic [11:0] BIST_CTRL_ADDR = 12'h018;
  localparam logic [11:0] BIST_RESULT_ADDR = 12'h01C;
  localparam logic [11:0] DROPPED_ADDR = 12'h020;
  localparam logic [11:0] DISCARDED_ADDR = 12'h024;
  localparam logic [11:0] ACCEPTED_ADDR = 12'h028;
  localparam logic [11:0] SENT_ADDR = 12'h02C;
  localparam logic [31:0] ID_VALUE = 32'h4D53_4444;

  // STATUS bits
  localparam int IDLE = 0;
  localparam int COMMIT_DONE = 1;
  localparam int CORE_READY = 2;
  localparam int BIST_BUSY = 3;
  localparam int BIST_DONE = 4;
  localparam int BIST_FAIL = 5;
  localparam int ACCESS_ERROR = 6;

  // Configuration sets
  typedef logic [2:0] set_mask_t;
  localparam set_mask_t DEFAULT_SET = 3'b001;
  localparam set_mask_t ALT_SET = 3'b010;
  localparam set_mask_t EITHER_SET = 3'b011;
  localparam set_mask_t FINE_SET = 3'b100;
  localparam logic [31:0] DEFAULT_BASE = 32'h9555_5555;
  localparam logic [31:0] DEFAULT_DELTA = 32'h06E1_B86E;
  localparam logic [31:0] DEFAULT_FORGET = 32'h0000_00E0;

  // Limits
  localparam int LATENCY_BOUND = 8192 / ENGINES + 2800;
  localparam int BIST_BOUND = 6000;
  localparam int STATUS_DELAY = 16;
  localparam int CORE_RESET_MIN = 4;
  localparam int APB_RESET_MIN = 2;
  localparam real PCLK_PERIOD = 20.0;
  localparam real CORE_RATE = 153.6e6;
  localparam real THROUGHPUT_MIN = 48000.0;
  localparam int MAX_CASES = 64;

  // Ports
  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   in_valid = 1'b0;
  logic                   in_first = 1'b0;
  logic                   in_last = 1'b0;
  logic [31:0]            in_data = '0;
  logic [15:0]            in_desc = '0;
  logic                   in_ready;
  logic                   out_valid;
  logic                   out_first;
  logic [31:0]            out_data;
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

  msdd_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (in_valid),
    .in_first    (in_first),
    .in_last     (in_last),
    .in_data     (in_data),
    .in_desc     (in_desc),
    .in_ready    (in_ready),
    .out_valid   (out_valid),
    .out_first   (out_first),
    .out_data    (out_data),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .bist_start  (bist_start),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail)
  );

  // Clocks
  real clk_period = 6.51;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    #(clk_period * 0.3);
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #7.3;
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // Messages
  int    errors = 0;
  string test_name = "workload";
  bit    inside_checks = 1'b0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic void note(string message);
    $display("[cycle %0d] %s", cycle, message);
  endfunction

  // Pseudo-random numbers, independent of the simulator's own generator
  logic [31:0] random_state = 32'h2545_F491;

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  // Reference vectors
  localparam int CASES = 27;
  localparam int NORMALIZATION_CASE = CASES;
  localparam int FINE_CASES = 8;
  localparam int FINE_FIRST = CASES + 1;
  string       case_dir = "tests/cases";

  logic [31:0] case_samples [MAX_CASES * 256];
  logic [31:0] case_default [MAX_CASES * 9];
  logic [31:0] case_alt [MAX_CASES * 9];
  logic [31:0] case_fine [MAX_CASES * 9];
  logic [31:0] case_info [MAX_CASES * 12];
  logic [31:0] case_config [6];
  logic [31:0] alt_base = '0;
  logic [31:0] alt_delta = '0;
  logic [31:0] alt_forget = '0;
  logic [31:0] fine_config [3];
  logic [31:0] fine_base = '0;
  logic [31:0] fine_delta = '0;
  logic [31:0] fine_forget = '0;

  // Read the model's vectors, with the normalization case and the fine-grid bursts after the others
  task automatic load_cases();
    void'($value$plusargs("cases=%s", case_dir));
    $readmemh({case_dir, "/bursts.hex"}, case_samples, 0, CASES * 256 - 1);
    $readmemh({case_dir, "/normalization_burst.hex"}, case_samples, NORMALIZATION_CASE * 256,
              NORMALIZATION_CASE * 256 + 255);
    $readmemh({case_dir, "/expected_default.hex"}, case_default, 0, CASES * 9 - 1);
    $readmemh({case_dir, "/normalization_expected.hex"}, case_default, NORMALIZATION_CASE * 9,
              NORMALIZATION_CASE * 9 + 8);
    $readmemh({case_dir, "/expected_alt.hex"}, case_alt, 0, CASES * 9 - 1);
    $readmemh({case_dir, "/bursts_info.hex"}, case_info, 0, CASES * 12 - 1);
    $readmemh({case_dir, "/config.hex"}, case_config, 0, 5);
    alt_base = case_config[3];
    alt_delta = case_config[4];
    alt_forget = case_config[5];

    // Fine grid
    $readmemh({case_dir, "/fine_bursts.hex"}, case_samples, FINE_FIRST * 256, (FINE_FIRST + FINE_CASES) * 256 - 1);
    $readmemh({case_dir, "/fine_expected.hex"}, case_fine, FINE_FIRST * 9, (FINE_FIRST + FINE_CASES) * 9 - 1);
    $readmemh({case_dir, "/fine_info.hex"}, case_info, FINE_FIRST * 12, (FINE_FIRST + FINE_CASES) * 12 - 1);
    $readmemh({case_dir, "/fine_config.hex"}, fine_config, 0, 2);
    fine_base = fine_config[0];
    fine_delta = fine_config[1];
    fine_forget = fine_config[2];

    // Check that the files match the register reset values and hold no gaps
    if (case_config[0] !== DEFAULT_BASE || case_config[1] !== DEFAULT_DELTA || case_config[2] !== DEFAULT_FORGET)
      fail($sformatf("config.hex default set %h %h %h differs from the reset values", case_config[0],
                     case_config[1], case_config[2]));
    for (int i = 0; i < (CASES + 1) * 9; i++)
      if ($isunknown(case_default[i]) || (i < CASES * 9 && $isunknown(case_alt[i])))
        fail($sformatf("expected result word %0d unknown after loading", i));
    for (int i = FINE_FIRST * 9; i < (FINE_FIRST + FINE_CASES) * 9; i++)
      if ($isunknown(case_fine[i]))
        fail($sformatf("fine-grid result word %0d unknown after loading", i));
    if ($isunknown(case_samples[(FINE_FIRST + FINE_CASES) * 256 - 1]))
      fail("fine_bursts.hex holds fewer bursts than expected");
    if ($isunknown({fine_base, fine_delta, fine_forget}))
      fail("fine_config.hex holds fewer than three words");
    if (alt_forget === DEFAULT_FORGET)
      fail("the alternative set must differ from the default in its forgetting factor");
  endtask

  // Scoreboard
  typedef struct {
    int          case_index;
    set_mask_t   sets;
    int          order;
    longint      first_in;
    longint      last_in;
    bit          complete;
    bit          uncontended;
    bit          exposed;
  } burst_t;

  typedef struct {
    logic [15:0] desc;
    int          order;
    int          set_used;
    longint      latency;
    longint      out_cycle;
    bit          uncontended;
    int          case_index;
    logic [31:0] header;
  } result_t;

  burst_t      pending [logic [15:0]];
  result_t     finished [$];
  int          opened = 0;
  int          completed = 0;
  int          lost = 0;
  longint      worst_latency = 0;
  longint      worst_uncontended = 0;
  longint      previous_last_in = -1000000;
  int          desc_count = 0;

  // Give burst n + 4 the complement of burst n's descriptor, so that the two bursts that an instance
  // takes in turn drive every bit of the header's descriptor field both ways
  function automatic logic [15:0] new_desc();
    logic [15:0] desc;
    do begin
      desc = 16'h1000 + 16'(desc_count / 8 * 4 + desc_count % 4);
      if (desc_count % 8 >= 4)
        desc = ~desc;
      desc_count++;
    end while (pending.exists(desc));
    return desc;
  endfunction

  function automatic bit result_matches(ref logic [31:0] expected [MAX_CASES * 9], input int case_index,
                                        input logic [31:0] words [9]);
    if (words[0][15:0] !== expected[case_index * 9][15:0])
      return 1'b0;
    for (int w = 1; w < 9; w++)
      if (words[w] !== expected[case_index * 9 + w])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic string describe_mismatch(ref logic [31:0] expected [MAX_CASES * 9], input int case_index,
                                              input logic [31:0] words [9]);
    string text;
    text = $sformatf("header h %0d metric %0d (expected h %0d metric %0d)",
                     words[0][15:11], words[0][10:0],
                     expected[case_index * 9][15:11], expected[case_index * 9][10:0]);
    for (int w = 1; w < 9; w++)
      if (words[w] !== expected[case_index * 9 + w]) begin
        text = {text, $sformatf(", word %0d %h (expected %h)", w, words[w], expected[case_index * 9 + w])};
        break;
      end
    return text;
  endfunction

  function automatic void report_pending();
    foreach (pending[desc])
      note($sformatf("still due: burst %h, case %0d, order %0d, last sample at cycle %0d", desc,
                     pending[desc].case_index, pending[desc].order, pending[desc].last_in));
  endfunction

  // Mark every burst in the core as lost, as a core reset does
  function automatic void lose_all(string reason);
    if (pending.size() > 0)
      note($sformatf("%0d bursts lost to %s", pending.size(), reason));
    lost += pending.size();
    pending.delete();
  endfunction

  // Mark every burst as possibly discarded by a BIST start
  function automatic void expose_all();
    foreach (pending[desc])
      pending[desc].exposed = 1'b1;
  endfunction

  // Count and remove the exposed bursts that gave no result
  function automatic int settle_exposed();
    int count = 0;
    logic [15:0] gone [$];
    foreach (pending[desc])
      if (pending[desc].exposed)
        gone.push_back(desc);
    foreach (gone[i])
      pending.delete(gone[i]);
    count = gone.size();
    lost += count;
    return count;
  endfunction

  // Decide whether a burst meets an idle instance and a free sample bus
  function automatic bit is_uncontended(logic [15:0] own, int order, longint last_in);
    foreach (pending[desc])
      if (desc != own && pending[desc].order < order - 3)
        return 1'b0;
    return last_in - previous_last_in >= 256;
  endfunction

  function automatic void check_result(logic [31:0] words [9]);
    logic [15:0] desc;
    burst_t      entry;
    bit          default_ok;
    bit          alt_ok;
    bit          fine_ok;
    result_t     result;

    desc = words[0][31:16];
    if (!pending.exists(desc)) begin
      fail($sformatf("result with descriptor %h matches no burst in the core (header %h)", desc, words[0]));
      return;
    end
    entry = pending[desc];
    if (!entry.complete)
      fail($sformatf("result for burst %h before its last sample was taken", desc));

    default_ok = entry.sets[0] && result_matches(case_default, entry.case_index, words);
    alt_ok = entry.sets[1] && entry.case_index < CASES && result_matches(case_alt, entry.case_index, words);
    fine_ok = entry.sets[2] && result_matches(case_fine, entry.case_index, words);
    result.set_used = default_ok ? 0 : alt_ok ? 1 : 2;
    if (!default_ok && !alt_ok && !fine_ok) begin
      result.set_used = -1;
      if (entry.sets[0])
        fail($sformatf("burst %h case %0d differs from the default set: %s", desc, entry.case_index,
                       describe_mismatch(case_default, entry.case_index, words)));
      if (entry.sets[1])
        fail($sformatf("burst %h case %0d differs from the alternative set: %s", desc, entry.case_index,
                       describe_mismatch(case_alt, entry.case_index, words)));
      if (entry.sets[2])
        fail($sformatf("burst %h case %0d differs from the fine set: %s", desc, entry.case_index,
                       describe_mismatch(case_fine, entry.case_index, words)));
    end

    result.desc = desc;
    result.order = entry.order;
    result.out_cycle = cycle;
    result.latency = cycle - entry.last_in;
    result.uncontended = entry.uncontended;
    result.case_index = entry.case_index;
    result.header = words[0];
    if (result.latency > worst_latency)
      worst_latency = result.latency;
    if (entry.uncontended) begin
      if (result.latency > worst_uncontended)
        worst_uncontended = result.latency;
      if (result.latency > LATENCY_BOUND)
        fail($sformatf("burst %h latency %0d cycles without contention, bound %0d", desc, result.latency,
                       LATENCY_BOUND));
    end
    finished.push_back(result);
    pending.delete(desc);
  endfunction

  // East stream monitor
  longint      pin_rise = -1000000;
  logic [31:0] east_words [9];
  int          east_index = -1;
  longint      reset_fell = -100;

  always @(negedge rst_n) begin
    reset_fell = cycle;
    core_resets++;
  end

  logic last_rst_n = 1'b0;

  // Every-cycle checks report the first cycle of each violation
  bit   east_reset_bad = 1'b0;
  bit   prdata_bad = 1'b0;
  bit   pslverr_bad = 1'b0;
  bit   bist_fail_bad = 1'b0;

  always @(negedge clk) begin
    if (armed) begin
      if (rst_n !== 1'b1) begin
        if (last_rst_n === 1'b0 && out_valid !== 1'b0)
          fail($sformatf("out_valid = %b during core reset", out_valid));
        if (last_rst_n === 1'b0 && in_ready !== 1'b0)
          fail($sformatf("in_ready = %b during core reset", in_ready));
        if (last_rst_n === 1'b0 && (out_first !== 1'b0 || out_data !== '0)) begin
          if (!east_reset_bad)
            fail($sformatf("out_first %b, out_data %h during core reset", out_first, out_data));
          east_reset_bad = 1'b1;
        end else begin
          east_reset_bad = 1'b0;
        end
        east_index = -1;
      end else if (out_valid !== 1'b1) begin
        if (out_valid !== 1'b0)
          fail($sformatf("out_valid = %b", out_valid));
        else if ((out_first !== 1'b0 || out_data !== '0) && cycle > reset_fell + 1)
          fail($sformatf("out_first %b, out_data %h while out_valid = 0", out_first, out_data));
        if (east_index >= 0)
          fail($sformatf("result cut after %0d words", east_index));
        east_index = -1;
      end else begin
        if (out_first === 1'b1) begin
          if (cycle - pin_rise < 40)
            note($sformatf("result header %0d cycles after bist_start rose", cycle - pin_rise));
          if (east_index >= 0)
            fail($sformatf("header inside a result after %0d words", east_index));
          east_index = 0;
        end else if (out_first !== 1'b0) begin
          fail($sformatf("out_first = %b", out_first));
        end
        if (east_index < 0) begin
          fail($sformatf("result word %h without a header", out_data));
        end else begin
          east_words[east_index] = out_data;
          east_index++;
          if (east_index == 9) begin
            check_result(east_words);
            east_index = -1;
          end
        end
      end
    end
    last_rst_n = rst_n;
  end

  // APB reset monitor
  always @(negedge pclk)
    if (armed && presetn !== 1'b1 && apb_pready !== 1'b0)
      fail($sformatf("apb_pready = %b during APB reset", apb_pready));

  // APB read data and error outside their access phase
  // Sample on the rising edge, where the bench's inputs and the slave's registered outputs both still
  // show the cycle that ends. The bench changes its inputs on the falling edge.
  always @(posedge pclk)
    if (armed) begin
      if (apb_prdata !== '0 && !(presetn === 1'b1 && apb_psel && apb_penable && !apb_pwrite)) begin
        if (!prdata_bad)
          fail($sformatf("apb_prdata = %h outside the access phase of a read (presetn %b, psel %b, penable %b, pwrite %b)",
                         apb_prdata, presetn, apb_psel, apb_penable, apb_pwrite));
        prdata_bad = 1'b1;
      end else begin
        prdata_bad = 1'b0;
      end
      if (apb_pslverr !== 1'b0 && !(presetn === 1'b1 && apb_psel && apb_penable)) begin
        if (!pslverr_bad)
          fail($sformatf("apb_pslverr = %b outside an access phase (presetn %b, psel %b, penable %b)", apb_pslverr,
                         presetn, apb_psel, apb_penable));
        pslverr_bad = 1'b1;
      end else begin
        pslverr_bad = 1'b0;
      end
    end

  // BIST pin monitor
  bit     bist_open = 1'b0;
  bit     bist_from_pin = 1'b0;
  bit     bist_new_request = 1'b0;
  bit     done_from_pin = 1'b0;
  bit     bist_window = 1'b0;
  bit     bist_starting = 1'b0;
  longint bist_request = 0;
  longint bist_done_rise = 0;
  longint fail_change = 0;
  logic   last_done = 1'b0;
  logic   last_fail = 1'b0;
  bit     pins_primed = 1'b0;

  always @(negedge clk) begin
    if (!armed || rst_n !== 1'b1) begin
      pins_primed = 1'b0;
      bist_window = 1'b0;
    end else begin
      if (pins_primed && bist_fail !== last_fail) begin
        fail_change = cycle;
        if (!bist_open)
          fail($sformatf("bist_fail %b -> %b outside a session", last_fail, bist_fail));
      end
      if (pins_primed && bist_done === 1'b1 && last_done !== 1'b1) begin
        bist_done_rise = cycle;
        if (!bist_open)
          fail("bist_done rose without a session");
        else if (cycle - fail_change < 2)
          fail($sformatf("bist_done rose %0d cycles after bist_fail settled", cycle - fail_change));
        bist_open = 1'b0;
        bist_window = 1'b0;
        bist_new_request = 1'b0;
        done_from_pin = bist_from_pin;
      end
      // A start written over APB may reach the core before the write returns to the bench
      if (pins_primed && bist_done !== 1'b1 && last_done === 1'b1)
        if (!bist_new_request && !bist_starting && !(done_from_pin && bist_start === 1'b0))
          fail("bist_done fell before bist_start fell or a new session started");
      if (bist_window && in_ready !== 1'b0)
        fail("in_ready = 1 during a BIST session");

      // No macro of the top-level bench has a fault
      if (bist_fail !== 1'b0 && !bist_fail_bad)
        fail($sformatf("bist_fail = %b with fault-free macros", bist_fail));
      bist_fail_bad = bist_fail !== 1'b0;
      pins_primed = 1'b1;
    end
    last_done = bist_done;
    last_fail = bist_fail;
  end

  // West sender
  bit          west_abort = 1'b0;
  int          west_bubbles = 0;
  longint      west_last_taken = 0;
  int          west_word = -1;
  bit          west_cut = 1'b0;
  set_mask_t   west_sets = DEFAULT_SET;

  task automatic west_idle();
    logic [31:0] noise;
    noise = random32();
    in_valid = 1'b0;
    in_first = noise[0];
    in_last = noise[1];
    in_data = random32();
    in_desc = noise[31:16];
    @(negedge clk);
  endtask

  // Present one word and hold it until it is taken
  task automatic put_word(input logic [31:0] data, input logic first, input logic last, input logic [15:0] desc,
                          output bit taken);
    logic ready;
    bit   stalled = 1'b0;

    // Drive only while clk is low, so the word meets exactly one rising edge per wait
    if (clk !== 1'b0)
      @(negedge clk);
    while (west_bubbles > 0 && random_below(100) < west_bubbles)
      west_idle();
    in_valid = 1'b1;
    in_data = data;
    in_first = first;
    in_last = last;
    in_desc = first ? desc : random32() >> 16;
    taken = 1'b0;
    while (!taken && !west_abort) begin
      ready = in_ready;

      // A burst holds its queue slot from word 0, so only a reset or a BIST start may stall it
      if (bist_open || bist_starting || rst_n !== 1'b1)
        west_cut = 1'b1;
      if (armed && west_word > 0 && ready !== 1'b1 && !west_cut && !stalled) begin
        fail($sformatf("in_ready = %b at word %0d of an open burst", ready, west_word));
        stalled = 1'b1;
      end
      @(negedge clk);
      taken = ready === 1'b1;
    end
    if (taken)
      west_last_taken = cycle;
    in_valid = 1'b0;
    in_first = 1'b0;
    in_last = 1'b0;
    in_data = random32();
  endtask

  // Send one burst of a case and enter it in the scoreboard
  task automatic send_burst(input int case_index, input logic [15:0] desc, output bit complete);
    bit     taken;
    burst_t entry;
    complete = 1'b0;
    for (int w = 0; w < 256; w++) begin
      west_word = w;
      put_word(case_samples[case_index * 256 + w], w == 0, w == 255, desc, taken);
      if (!taken) begin
        west_word = -1;
        return;
      end
      if (w == 0) begin
        west_cut = 1'b0;
        entry.case_index = case_index;
        entry.sets = west_sets;
        entry.order = opened;
        entry.first_in = cycle;
        entry.last_in = 0;
        entry.complete = 1'b0;
        entry.uncontended = 1'b0;
        entry.exposed = 1'b0;
        pending[desc] = entry;
        opened++;
      end
      if (w == 255 && pending.exists(desc)) begin
        pending[desc].complete = 1'b1;
        pending[desc].last_in = cycle;
        pending[desc].uncontended = is_uncontended(desc, pending[desc].order, cycle);
        previous_last_in = cycle;
        completed++;
        complete = 1'b1;
      end
    end
    west_word = -1;
  endtask

  // Send several cases back to back, starting at a case number
  task automatic send_cases(input int first_case, input int count);
    bit complete;
    for (int n = 0; n < count; n++)
      send_burst((first_case + n) % (west_sets == DEFAULT_SET ? CASES + 1 : CASES), new_desc(), complete);
  endtask

  // Send a burst of raw words with chosen flags
  task automatic send_words(input int case_index, input int count, input int first_at, input int last_at,
                            input logic [15:0] desc);
    bit taken;
    for (int w = 0; w < count; w++)
      put_word(case_samples[case_index * 256 + w % 256], w == first_at, w == last_at, desc, taken);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Wait for every burst in the scoreboard to give its result
  task automatic drain(input int limit, input string what);
    int waited = 0;
    while (pending.size() > 0 && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (pending.size() > 0) begin
      fail($sformatf("%s: %0d bursts without a result after %0d cycles", what, pending.size(), limit));
      report_pending();
    end
  endtask

  // APB master
  event   apb_setup_phase;
  event   apb_access_phase;
  longint apb_last_access = 0;

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit slverr, output int waits, output bit aborted,
                            input bit immediate = 1'b0);
    rdata = '0;
    slverr = 1'b0;
    waits = 0;
    aborted = 1'b0;
    if (!immediate)
      @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = write ? wdata : random32();
    -> apb_setup_phase;
    @(posedge pclk);
    @(negedge pclk);
    apb_penable = 1'b1;
    -> apb_access_phase;
    while (apb_pready !== 1'b1 && presetn === 1'b1 && waits < 2000) begin
      @(negedge pclk);
      waits++;
    end
    if (presetn !== 1'b1) begin
      aborted = 1'b1;
    end else if (apb_pready !== 1'b1) begin
      fail($sformatf("APB access to %h not answered after %0d cycles", addr, waits));
      aborted = 1'b1;
    end else begin
      rdata = apb_prdata;
      slverr = apb_pslverr;
      @(negedge pclk);
    end
    apb_last_access = cycle;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = random32() & 1;
    apb_paddr = random32();
  endtask

  // Allow wait states only while the APB domain leaves its reset through its synchronizer
  realtime presetn_rose = -1.0e6;

  always @(posedge presetn)
    presetn_rose = $realtime;

  function automatic int allowed_waits(realtime started);
    return started - presetn_rose < 4 * PCLK_PERIOD ? 3 : 0;
  endfunction

  // COMMIT_DONE in every STATUS read
  // presetn clears the bit and rst_n keeps it. Either reset sends the committed set again, so from
  // COMMIT_SETTLE pclk cycles after the release of the later reset the bit reads 1 until the next
  // COMMIT write, and before that only a 1 already held is certain. After a COMMIT write the bit is
  // known again once a read shows 1. A read is judged at the edge where the slave took its data, one
  // cycle before the access phase ends.
  localparam int COMMIT_SETTLE = 8;

  bit      done_known = 1'b1;
  bit      done_value = 1'b0;
  bit      resend_due = 1'b1;
  realtime core_rose = 0.0;
  realtime reset_edge = 0.0;

  always @(negedge presetn) begin
    done_known = 1'b1;
    done_value = 1'b0;
    resend_due = 1'b1;
    reset_edge = $realtime;
  end

  always @(negedge rst_n) begin
    resend_due = 1'b1;
    reset_edge = $realtime;
  end

  always @(posedge rst_n) begin
    core_rose = $realtime;
    reset_edge = $realtime;
  end

  always @(posedge presetn)
    reset_edge = $realtime;

  always @(posedge pclk)
    if (presetn === 1'b1 && apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready === 1'b1) begin
      realtime served;
      realtime released;
      bit      window;
      served = $realtime - PCLK_PERIOD;
      released = core_rose > presetn_rose ? core_rose : presetn_rose;
      if (apb_pwrite === 1'b1 && apb_paddr == COMMIT_ADDR && apb_pwdata[0] === 1'b1 && apb_pslverr === 1'b0) begin
        done_known = 1'b0;
        if (reset_edge <= served)
          resend_due = 1'b0;
      end else if (apb_pwrite === 1'b0 && apb_paddr == STATUS_ADDR && apb_pslverr === 1'b0 && reset_edge <= served) begin
        if (resend_due && rst_n === 1'b1 && served >= released + COMMIT_SETTLE * PCLK_PERIOD) begin
          done_known = 1'b1;
          done_value = 1'b1;
          resend_due = 1'b0;
        end
        window = resend_due && rst_n === 1'b1;
        if (armed && done_known && (!window || done_value) && apb_prdata[COMMIT_DONE] !== done_value) begin
          if (rst_n !== 1'b1)
            fail($sformatf("STATUS %h read during a core reset: COMMIT_DONE %b, expected %b", apb_prdata,
                           apb_prdata[COMMIT_DONE], done_value));
          else
            fail($sformatf("STATUS %h read %0d pclk cycles after the release of both resets: COMMIT_DONE %b, expected %b",
                           apb_prdata, int'((served - released) / PCLK_PERIOD), apb_prdata[COMMIT_DONE],
                           done_value));
        end
        if (apb_prdata[COMMIT_DONE] === 1'b1) begin
          done_known = 1'b1;
          done_value = 1'b1;
        end
      end
    end

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    bit          slverr;
    int          waits;
    bit          aborted;
    realtime     started = $realtime;
    apb_access(1'b1, addr, data, rdata, slverr, waits, aborted);
    if (!aborted && (slverr || waits > allowed_waits(started)))
      fail($sformatf("APB write %h to %h: pslverr %b after %0d wait cycles", data, addr, slverr, waits));
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data);
    bit      slverr;
    int      waits;
    bit      aborted;
    realtime started = $realtime;
    apb_access(1'b0, addr, '0, data, slverr, waits, aborted);
    if (!aborted && (slverr || waits > allowed_waits(started)))
      fail($sformatf("APB read of %h: pslverr %b after %0d wait cycles", addr, slverr, waits));
  endtask

  task automatic apb_expect(input logic [11:0] addr, input logic [31:0] value, input string what);
    logic [31:0] data;
    apb_read(addr, data);
    if (data !== value)
      fail($sformatf("%s: read %h, expected %h", what, data, value));
  endtask

  task automatic read_status(output logic [31:0] status);
    apb_read(STATUS_ADDR, status);
  endtask

  // Poll one STATUS bit until it reads a value
  task automatic wait_status(input int index, input logic value, input int limit, input string what);
    logic [31:0] status;
    int          polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (status[index] !== value && polls < limit);
    if (status[index] !== value)
      fail($sformatf("%s: STATUS %h after %0d reads", what, status, polls));
  endtask

  task automatic read_counters(output logic [15:0] counts [4]);
    logic [31:0] data;
    apb_read(DROPPED_ADDR, data);
    counts[0] = data[15:0];
    apb_read(DISCARDED_ADDR, data);
    counts[1] = data[15:0];
    apb_read(ACCEPTED_ADDR, data);
    counts[2] = data[15:0];
    apb_read(SENT_ADDR, data);
    counts[3] = data[15:0];
  endtask

  // Compare counter changes with the expected numbers of bursts
  task automatic check_counters(input logic [15:0] baseline [4], input int dropped, input int discarded,
                                input int accepted, input int sent, input string what);
    logic [15:0] after [4];
    int          expected [4];
    string       names [4];
    expected = '{dropped, discarded, accepted, sent};
    names = '{"DROPPED", "DISCARDED", "ACCEPTED", "SENT"};
    repeat (STATUS_DELAY + 2) @(negedge pclk);
    read_counters(after);
    for (int i = 0; i < 4; i++)
      if (16'(after[i] - baseline[i]) != 16'(expected[i]))
        fail($sformatf("%s: %s rose by %0d, expected %0d", what, names[i], 16'(after[i] - baseline[i]),
                       expected[i]));
    note($sformatf("%s: DROPPED +%0d, DISCARDED +%0d, ACCEPTED +%0d, SENT +%0d (now %0d, %0d, %0d, %0d)", what,
                   16'(after[0] - baseline[0]), 16'(after[1] - baseline[1]), 16'(after[2] - baseline[2]),
                   16'(after[3] - baseline[3]), after[0], after[1], after[2], after[3]));
  endtask

  // Poll IDLE, and check that it never reads 1 while a result is still due
  task automatic wait_idle(input string what);
    logic [31:0] status;
    int          polls = 0;
    longint      asked;
    do begin
      asked = cycle;
      read_status(status);
      polls++;
      if (status[IDLE] === 1'b1 && pending.size() > 0
          && asked > west_last_taken + int'((STATUS_DELAY + 2) * PCLK_PERIOD / clk_period))
        fail($sformatf("%s: IDLE = 1 with %0d results still due", what, pending.size()));
    end while (status[IDLE] !== 1'b1 && polls < 6000);
    if (status[IDLE] !== 1'b1)
      fail($sformatf("%s: not idle, STATUS %h", what, status));
    if (pending.size() > 0)
      fail($sformatf("%s: idle with %0d results missing", what, pending.size()));
  endtask

  // Configuration
  task automatic load_set(input set_mask_t set);
    apb_write(BASE_ADDR, set == ALT_SET ? alt_base : set == FINE_SET ? fine_base : DEFAULT_BASE);
    apb_write(DELTA_ADDR, set == ALT_SET ? alt_delta : set == FINE_SET ? fine_delta : DEFAULT_DELTA);
    apb_write(FORGET_ADDR, set == ALT_SET ? alt_forget : set == FINE_SET ? fine_forget : DEFAULT_FORGET);
  endtask

  task automatic commit_set(input set_mask_t set);
    logic [31:0] status;
    load_set(set);
    apb_write(COMMIT_ADDR, 32'h1);
    read_status(status);
    if (status[COMMIT_DONE] !== 1'b0)
      fail($sformatf("COMMIT_DONE = 1 in the read right after a commit, STATUS %h", status));
    wait_status(COMMIT_DONE, 1'b1, 200, "commit");
  endtask

  // Resets
  task automatic core_reset(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    lose_all("core reset");
    bist_open = 1'b0;
    bist_window = 1'b0;
    #(clk_period * cycles);
    rst_n = 1'b1;
  endtask

  // Assert a quarter cycle after a rising edge, so the release leaves time to start an access
  task automatic apb_reset(input int cycles);
    @(posedge pclk);
    #(PCLK_PERIOD / 4.0);
    presetn = 1'b0;
    #(PCLK_PERIOD * cycles);
    presetn = 1'b1;
  endtask

  // Wait for in_ready after a core reset or a BIST session
  task automatic wait_ready(input int limit, input string what);
    int waited = 0;
    while (in_ready !== 1'b1 && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (in_ready !== 1'b1)
      fail($sformatf("%s: in_ready still 0 after %0d cycles", what, limit));
  endtask

  // Reset both domains from an unknown state and arm the checkers
  task automatic start_up(input bit minimum);
    armed = 1'b0;
    rst_n = 1'b0;
    presetn = 1'b0;
    fork
      begin
        repeat (minimum ? CORE_RESET_MIN : 16) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (minimum ? APB_RESET_MIN : 4) @(posedge pclk);
        @(negedge pclk);
        presetn = 1'b1;
      end
    join
    wait_cycles(2);
    armed = 1'b1;
    wait_ready(2000, "start-up");
    if (minimum)
      note("out of reset after resets of minimum length");
    else
      note("out of reset");
  endtask

  // BIST sessions
  task automatic bist_pin_rise();
    @(negedge clk);
    bist_start = 1'b1;
    pin_rise = cycle;
    bist_open = 1'b1;
    bist_from_pin = 1'b1;
    bist_new_request = 1'b1;
    bist_request = cycle;
    expose_all();
  endtask

  task automatic bist_apb_start();
    bist_starting = 1'b1;
    apb_write(BIST_CTRL_ADDR, 32'h1);
    bist_starting = 1'b0;
    bist_open = 1'b1;
    bist_from_pin = 1'b0;
    bist_new_request = 1'b1;
    bist_request = cycle;
    expose_all();
  endtask

  // Wait for bist_done and check the session length
  task automatic bist_wait_done(input int allowance, input string what);
    int waited = 0;
    while (bist_open && waited < BIST_BOUND + 2000) begin
      @(negedge clk);
      waited++;
    end
    if (bist_open) begin
      fail($sformatf("%s: bist_done not seen %0d cycles after the start", what, waited));
    end else begin
      note($sformatf("%s: session of %0d cycles", what, bist_done_rise - bist_request));
      if (bist_done_rise - bist_request > BIST_BOUND + allowance)
        fail($sformatf("%s: session took %0d cycles, bound %0d", what, bist_done_rise - bist_request, BIST_BOUND));
      if (bist_done_rise - bist_request < MARCH_OPERATIONS)
        fail($sformatf("%s: bist_done after %0d cycles, shorter than the March", what, bist_done_rise - bist_request));
    end
  endtask

  // Lower the pin and check that bist_done follows
  task automatic bist_pin_fall();
    @(negedge clk);
    bist_start = 1'b0;
    wait_cycles(8);
    if (bist_done !== 1'b0)
      fail("bist_done still 1 eight cycles after bist_start fell");
  endtask

  // A pin session from start to end, with in_ready watched inside
  task automatic bist_pin_session(input string what);
    bist_pin_rise();
    wait_cycles(4);
    bist_window = bist_open;
    bist_wait_done(3, what);
    wait_cycles(4);
    bist_pin_fall();
  endtask

  // Check that every engine clock stops once the block is idle
  task automatic check_engine_clocks();
    longint snapshot [$];
    int     running = 0;
    wait_idle("end of run");
    wait_cycles(200);
    snapshot = gate_edges;
    wait_cycles(100);
    foreach (gate_edges[i])
      if (gate_edges[i] != snapshot[i]) begin
        running++;
        fail($sformatf("%s: engine clock ran %0d cycles with the block idle", gate_names[i],
                       gate_edges[i] - snapshot[i]));
      end
    note($sformatf("%0d of %0d engine clocks stopped while idle", gate_count - running, gate_count));
  endtask

  `include "msdd_tb_tests.svh"

  // Watchdog, at about twice the longest run seen for each test
  real watchdog_ns = 2.0e6;

  initial begin
    static string name = "workload";
    void'($value$plusargs("test=%s", name));
    case (name)
      "doppler":       watchdog_ns = 4.0e6;
      "bist_traffic":  watchdog_ns = 14.0e6;
      "bist_grant":    watchdog_ns = 9.0e6;
      "resets_commit": watchdog_ns = 12.0e6;
      default:         watchdog_ns = 2.0e6;
    endcase
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    #(watchdog_ns);
    $display("ERROR watchdog: run %s still going after %0.0f ns", name, watchdog_ns);
    $display("BENCH FAIL");
    $finish;
  end

  // Run the selected test
  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed))
      random_state = 32'(seed) * 32'h9E37_79B9 + 32'h7F4A_7C15;
    void'($value$plusargs("test=%s", test_name));
    load_cases();
    inside_checks = $test$plusargs("inside");
    $display("msdd_tb: run %s, clk %0.3f ns, pclk %0.1f ns, E = %0d", test_name, clk_period,
             PCLK_PERIOD, ENGINES);
    run_test(test_name);
    wait_cycles(20);

    // Checkers bound inside the design are compiled only into the extra bench
    if (inside_checks) begin
      note($sformatf("%0d macro guards, %0d detector probes", guard_count, probe_count));
      if (guard_count != ALL_MACROS)
        fail($sformatf("%0d macro guards bound, expected %0d", guard_count, ALL_MACROS));
      // A flattened design has no detector module to bind to, which leaves the dispatch order unchecked
      if (probe_count != DETECTORS && probe_count != 0)
        fail($sformatf("%0d detector probes bound, expected %0d", probe_count, DETECTORS));
      if (probe_count == 0)
        note("no msdd_detector in the hierarchy, so the dispatch order is not checked");
      if (gate_count != DETECTORS * ENGINES)
        fail($sformatf("%0d engine clock gates probed, expected %0d", gate_count, DETECTORS * ENGINES));
      else
        check_engine_clocks();
`ifdef MSDD_INDEX_CHECKER
      if (msdd_index_pkg::index_report() > 0)
        fail("the array index checkers did not cover every engine and result unit");
`endif
`ifdef MSDD_STATE_CHECKER
      if (msdd_state_pkg::state_report() > 0)
        fail("the hold, request and result bit checkers were not bound to every unit");
`endif
    end
    if (guard_errors + probe_errors > 0)
      fail($sformatf("%0d macro guard and %0d probe errors", guard_errors, probe_errors));
    if (east_index >= 0)
      fail("a result was cut off at the end");
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("run %s failed", test_name);
    end
    $finish;
  end

endmodule
