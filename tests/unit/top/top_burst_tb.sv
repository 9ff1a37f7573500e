// Top-level burst bench with the detector RTL

module top_burst_tb;
  import msdd_pkg::*;

  localparam int BURSTS = 5;
  localparam int LATENCY_BOUND = 8192 / ENGINES + 2800;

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

  always #3.255 clk = ~clk;
  always #10 pclk = ~pclk;

  logic [WORD_W-1:0] samples [27 * SYMBOLS];
  logic [WORD_W-1:0] expected [27 * RESULT_WORDS];
  int                cases [BURSTS] = '{0, 1, 9, 22, 26};
  int                errors = 0;
  int                cycle = 0;
  int                last_in [BURSTS];
  int                received = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // Send one burst from the vectors, with its case number as descriptor
  task automatic send(input int burst);
    int base;
    base = cases[burst] * SYMBOLS;
    for (int k = 0; k < SYMBOLS; k++) begin
      in_valid = 1'b1;
      in_first = k == 0;
      in_last = k == SYMBOLS - 1;
      in_data = samples[base + k];
      in_desc = 16'(burst);
      do
        @(negedge clk);
      while (!in_ready);
      @(posedge clk);
      #1;
    end
    in_valid = 1'b0;
    in_first = 1'b0;
    in_last = 1'b0;
    last_in[burst] = cycle;
  endtask

  // Check each result against the model
  logic [WORD_W-1:0] words [RESULT_WORDS];
  logic [WORD_W-1:0] want;
  int                count = 0;
  int                burst;
  int                latency;

  always @(negedge clk) begin
    if (out_valid) begin
      words[count] = out_data;
      count++;
      if (count == RESULT_WORDS) begin
        burst = int'(words[0][31:16]);
        latency = cycle - last_in[burst];
        count = 0;
        received++;
        $display("top_burst_tb: burst %0d (case %0d) back after %0d cycles, header %08h", burst, cases[burst],
                 latency, words[0]);
        for (int w = 0; w < RESULT_WORDS; w++) begin
          want = expected[cases[burst] * RESULT_WORDS + w];
          if (w == 0)
            want[31:16] = 16'(burst);
          if (words[w] !== want) begin
            $display("top_burst_tb: burst %0d word %0d is %08h, expected %08h", burst, w, words[w], want);
            errors++;
          end
        end
        if (burst == 0 && latency > LATENCY_BOUND) begin
          $display("top_burst_tb: latency %0d over %0d", latency, LATENCY_BOUND);
          errors++;
        end
      end
    end
  end

  initial begin
    $readmemh("tests/cases/bursts.hex", samples);
    $readmemh("tests/cases/expected_default.hex", expected);
    $display("top_burst_tb: start");
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;
    while (!in_ready)
      @(posedge clk);
    #1;

    // One burst alone, then the rest back to back
    send(0);
    while (received < 1 && cycle < 20000)
      @(posedge clk);
    #1;
    for (int b = 1; b < BURSTS; b++)
      send(b);
    while (received < BURSTS && cycle < 40000)
      @(posedge clk);

    if (received != BURSTS) begin
      $display("top_burst_tb: %0d of %0d results", received, BURSTS);
      errors++;
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $error("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
