// Scan shift bench

`timescale 1ns/1ps

module scan_shift_tb;

`ifdef TOP_LEVEL
  localparam int CHAINS = 56;
`else
  localparam int CHAINS = 12;
`endif
  localparam real PERIOD = 40.0;
  localparam int MAX_LENGTH = 600;
  localparam int RANDOM_BITS = MAX_LENGTH + 200;

  logic              clk = 1'b0;
  logic              rst_n = 1'b1;
  logic              test_mode = 1'b1;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

`ifdef TOP_LEVEL
  logic        pclk;
  logic [31:0] apb_prdata;
  logic [31:0] out_data;
  logic        in_ready;
  logic        out_valid;
  logic        out_first;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        bist_done;
  logic        bist_fail;

  assign pclk = clk;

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
    .presetn     (rst_n),
    .apb_paddr   (12'd0),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .bist_start  (1'b0),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail)
  );
`else
  logic        smp_free;
  logic        res_req;
  logic        res_valid;
  logic        res_first;
  logic [31:0] res_data;
  logic        bist_done;
  logic [2:0]  bist_fail;

  msdd_detector dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .smp_valid         (1'b0),
    .smp_first         (1'b0),
    .smp_last          (1'b0),
    .smp_data          (32'd0),
    .smp_desc          (16'd0),
    .smp_free          (smp_free),
    .res_req           (res_req),
    .res_grant         (1'b0),
    .res_valid         (res_valid),
    .res_first         (res_first),
    .res_data          (res_data),
    .cfg_doppler_base  (32'd0),
    .cfg_doppler_delta (32'd0),
    .cfg_forget        (8'd0),
    .bist_start        (1'b0),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );
`endif

  // Shift clock
  initial begin
    #(PERIOD / 2.0);
    forever #(PERIOD / 2.0) clk = ~clk;
  end

  int edges = 0;
  always @(posedge clk) edges++;

  int length [CHAINS];
  int errors [CHAINS];
  logic [RANDOM_BITS-1:0] sent [CHAINS];
  logic [31:0] lfsr [CHAINS];

  // Shift one bit into every chain
  // Inputs change and outputs are read on the falling edge, half a period away from every capture.
  task automatic shift(input logic [CHAINS-1:0] bits, output logic [CHAINS-1:0] seen);
    @(negedge clk);
    seen = scan_out;
    scan_in = bits;
  endtask

  initial begin
    logic [CHAINS-1:0] seen;
    int start;
    int failed;

    $display("scan: %0d chains, shift period %0.1f ns", CHAINS, PERIOD);

    // Flush every chain with zeros
    $display("scan: flushing with %0d zeros", MAX_LENGTH + 8);
    for (int cycle = 0; cycle < MAX_LENGTH + 8; cycle++) begin
      shift('0, seen);
    end
    shift('0, seen);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (seen[chain] !== 1'b0) begin
        $display("scan: chain %0d reads %b after %0d zeros", chain, seen[chain], MAX_LENGTH + 8);
        errors[chain]++;
      end
    end

    // Walk a one through every chain
    $display("scan: walking a one");
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = -1;
    end
    shift('1, seen);
    start = edges;
    for (int cycle = 0; cycle < MAX_LENGTH + 8; cycle++) begin
      shift('0, seen);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (seen[chain] === 1'b1 && length[chain] < 0) begin
          length[chain] = edges - start;
        end else if (seen[chain] !== 1'b0) begin
          if (errors[chain] < 4) begin
            $display("scan: chain %0d reads %b at shift %0d of the walking one", chain, seen[chain], edges - start);
          end
          errors[chain]++;
        end
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 0) begin
        $display("scan: chain %0d never showed the walking one", chain);
        errors[chain]++;
      end
    end

    // Shift a pseudo-random sequence and compare it after each chain's length
    $display("scan: shifting %0d pseudo-random bits", RANDOM_BITS);
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'hACE1_0000 + chain;
    end
    start = edges;
    for (int cycle = 0; cycle < RANDOM_BITS; cycle++) begin
      logic [CHAINS-1:0] bits;
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        bits[chain] = lfsr[chain][0];
        sent[chain][cycle] = bits[chain];
      end
      shift(bits, seen);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        index = cycle - length[chain];
        if (length[chain] > 0 && index >= 0 && seen[chain] !== sent[chain][index]) begin
          if (errors[chain] < 4) begin
            $display("scan: chain %0d reads %b for bit %0d, sent %b", chain, seen[chain], index, sent[chain][index]);
          end
          errors[chain]++;
        end
      end
    end

    // Report each chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d length %0d %s", chain, length[chain], errors[chain] == 0 ? "ok" : "FAIL");
      if (errors[chain] != 0) begin
        failed++;
      end
    end
    if (failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d chains", failed);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(4 * (MAX_LENGTH + RANDOM_BITS) * PERIOD);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
