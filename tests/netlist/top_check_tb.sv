// Top reset and BIST bench

`timescale 1ns/1ps

module top_check_tb;

  import msdd_pkg::*;

  localparam real CLK_PERIOD = 6.51;
  localparam real PCLK_PERIOD = 20.0;
  localparam logic [11:0] STATUS_ADDR = 12'h014;
  localparam logic [11:0] BIST_RESULT_ADDR = 12'h01C;
  localparam int STATUS_BIST_DONE = 4;
  localparam int STATUS_BIST_FAIL = 5;

  // Cycles after the later reset release by which every control output must be known
  localparam int KNOWN_LIMIT = 16;
  localparam int RESET_WINDOW = 2000;
  localparam int BIST_LIMIT = 6000;

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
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
  logic                   in_ready;
  logic                   out_valid;
  logic                   out_first;
  logic [31:0]            out_data;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic                   bist_start = 1'b0;
  logic                   bist_done;
  logic                   bist_fail;

  msdd_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (1'b0),
    .in_first    (1'b0),
    .in_last     (1'b0),
    .in_data     (32'd0),
    .in_desc     (16'd0),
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
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     ('0),
    .scan_out    (scan_out),
    .bist_start  (bist_start),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail)
  );

  // Clocks
  initial begin
    #(CLK_PERIOD / 2.0);
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    #7.3;
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  int cycle = 0;
  always @(posedge clk) cycle++;

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // Control outputs of the top and of every instance
  function automatic logic [6:0] top_controls();
    return {out_valid, out_first, in_ready, apb_pready, apb_pslverr, bist_done, bist_fail};
  endfunction

  function automatic logic [7:0] detector_controls(int index);
    case (index)
      0: return {dut.u_det0.smp_free, dut.u_det0.res_req, dut.u_det0.res_valid, dut.u_det0.res_first,
                 dut.u_det0.bist_done, dut.u_det0.bist_fail};
      1: return {dut.u_det1.smp_free, dut.u_det1.res_req, dut.u_det1.res_valid, dut.u_det1.res_first,
                 dut.u_det1.bist_done, dut.u_det1.bist_fail};
      2: return {dut.u_det2.smp_free, dut.u_det2.res_req, dut.u_det2.res_valid, dut.u_det2.res_first,
                 dut.u_det2.bist_done, dut.u_det2.bist_fail};
      default: return {dut.u_det3.smp_free, dut.u_det3.res_req, dut.u_det3.res_valid, dut.u_det3.res_first,
                       dut.u_det3.bist_done, dut.u_det3.bist_fail};
    endcase
  endfunction

  function automatic string unknown_names();
    string names = "";
    string top_names [7] = '{"out_valid", "out_first", "in_ready", "apb_pready", "apb_pslverr",
                             "bist_done", "bist_fail"};
    string detector_names [6] = '{"smp_free", "res_req", "res_valid", "res_first", "bist_done", "bist_fail"};
    logic [6:0] top_bits;
    logic [7:0] detector_bits;
    top_bits = top_controls();
    for (int i = 0; i < 7; i++) begin
      if ($isunknown(top_bits[6 - i])) begin
        names = {names, " ", top_names[i]};
      end
    end
    for (int index = 0; index < DETECTORS; index++) begin
      detector_bits = detector_controls(index);
      for (int i = 0; i < 5; i++) begin
        if ($isunknown(detector_bits[7 - i])) begin
          names = {names, $sformatf(" u_det%0d.%s", index, detector_names[i])};
        end
      end
      if ($isunknown(detector_bits[2:0])) begin
        names = {names, $sformatf(" u_det%0d.bist_fail", index)};
      end
    end
    return names;
  endfunction

  // Resets
  int released_at = 0;

  task automatic reset_both();
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (8) @(posedge clk);
    repeat (4) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    released_at = cycle;
    $display("reset: both resets released at cycle %0d", released_at);
  endtask

  // APB read
  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    @(posedge pclk);
    apb_paddr <= address;
    apb_pwrite <= 1'b0;
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do @(posedge pclk); while (apb_pready !== 1'b1);
    data = apb_prdata;
    error = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  // Every control output known from KNOWN_LIMIT cycles after release
  task automatic reset_test();
    int last_unknown = 0;
    string last_names = "";
    string names;
    reset_both();
    for (int count = 1; count <= RESET_WINDOW; count++) begin
      @(negedge clk);
      names = unknown_names();
      if (names != "") begin
        last_unknown = count;
        last_names = names;
      end
      if (count % 500 == 0) begin
        $display("reset: cycle %0d after release, last unknown output at cycle %0d", count, last_unknown);
      end
    end
    if (last_unknown != 0) begin
      $display("reset: last unknown at cycle %0d after release:%s", last_unknown, last_names);
    end
    $display("reset: every control output known from cycle %0d after release, limit %0d, watched %0d",
             last_unknown + 1, KNOWN_LIMIT, RESET_WINDOW);
    if (last_unknown >= KNOWN_LIMIT) begin
      fail($sformatf("a control output is unknown %0d cycles after release", last_unknown));
    end
    if (in_ready !== 1'b1) begin
      fail($sformatf("in_ready is %b at the end of the window", in_ready));
    end
  endtask

  // One session from the bist_start pin
  task automatic bist_test();
    logic [ALL_MACROS-1:0] expected = '0;
    logic [31:0] data;
    logic error;
    int started;
    int took;
    string macro_names [DET_MACROS] = '{"sample buffer 0", "sample buffer 1", "survivor memory"};

    void'($value$plusargs("expect_result=%h", expected));
    reset_both();
    repeat (64) @(posedge clk);

    @(negedge clk);
    bist_start = 1'b1;
    started = cycle;
    $display("bist: bist_start raised at cycle %0d, expecting BIST_RESULT %h", started, expected);
    while (bist_done !== 1'b1 && cycle - started <= BIST_LIMIT + 100) begin
      @(negedge clk);
      if ((cycle - started) % 1000 == 0) begin
        $display("bist: cycle %0d of the session", cycle - started);
      end
    end
    took = cycle - started;
    if (bist_done !== 1'b1) begin
      fail($sformatf("bist_done is %b %0d cycles after bist_start", bist_done, took));
    end else begin
      $display("bist: bist_done after %0d cycles, limit %0d, bist_fail %b", took, BIST_LIMIT, bist_fail);
      if (took > BIST_LIMIT) begin
        fail($sformatf("the session took %0d cycles", took));
      end
    end
    if (bist_fail !== (expected != '0)) begin
      fail($sformatf("bist_fail is %b", bist_fail));
    end

    // Read the result after the status copies have crossed
    repeat (40) @(posedge pclk);
    apb_read(BIST_RESULT_ADDR, data, error);
    $display("bist: BIST_RESULT %h", data[ALL_MACROS-1:0]);
    if (error !== 1'b0 || data !== 32'(expected)) begin
      fail($sformatf("BIST_RESULT reads %h with pslverr %b, expected %h", data, error, expected));
    end
    for (int bit_index = 0; bit_index < ALL_MACROS; bit_index++) begin
      if (data[bit_index] === 1'b1) begin
        if (bit_index < TOP_MACROS) begin
          $display("bist: queue slot %0d failed", bit_index);
        end else begin
          $display("bist: instance %0d %s failed", (bit_index - TOP_MACROS) / DET_MACROS,
                   macro_names[(bit_index - TOP_MACROS) % DET_MACROS]);
        end
      end
    end
    apb_read(STATUS_ADDR, data, error);
    if (data[STATUS_BIST_DONE] !== 1'b1 || data[STATUS_BIST_FAIL] !== (expected != '0)) begin
      fail($sformatf("STATUS reads %h", data));
    end

    // Close the handshake
    @(negedge clk);
    bist_start = 1'b0;
    repeat (16) @(negedge clk);
    if (bist_done !== 1'b0) begin
      fail("bist_done stays high after bist_start fell");
    end
  endtask

  initial begin
    string test;
    test = "reset";
    void'($value$plusargs("test=%s", test));
    $display("bench: test %s", test);
    case (test)
      "reset": reset_test();
      "bist": bist_test();
      default: fail({"unknown test ", test});
    endcase
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #((RESET_WINDOW + BIST_LIMIT + 2000) * CLK_PERIOD);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
