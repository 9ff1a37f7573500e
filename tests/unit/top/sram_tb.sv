// SRAM wrapper unit bench

module sram_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        req = 1'b0;
  logic        write = 1'b0;
  logic [7:0]  addr = '0;
  logic [31:0] wdata = '0;
  logic [31:0] rdata;
  logic        bist_en = 1'b0;
  logic        bist_req = 1'b0;
  logic        bist_write = 1'b0;
  logic [7:0]  bist_addr = '0;
  logic [31:0] bist_wdata = '0;
  int          errors = 0;

  msdd_sram_256x32 dut (.*);

  always #5 clk = ~clk;

  task automatic step();
    @(posedge clk);
    #1;
  endtask

  // Present one functional access for a cycle
  task automatic access(input logic is_write, input logic [7:0] a, input logic [31:0] d);
    req = 1'b1;
    write = is_write;
    addr = a;
    wdata = d;
    step();
    req = 1'b0;
    write = 1'b0;
  endtask

  initial begin
    $display("sram_tb: start");
    repeat (3) step();
    rst_n = 1'b1;
    step();

    // Write two words, then read them back three cycles later
    access(1'b1, 8'd3, 32'hDEAD_BEEF);
    access(1'b1, 8'd4, 32'h1234_5678);
    access(1'b0, 8'd3, '0);
    step();
    step();
    if (rdata !== 32'hDEAD_BEEF) begin
      $display("sram_tb: read latency wrong, rdata %h", rdata);
      errors++;
    end
    access(1'b0, 8'd4, '0);
    step();
    if (rdata !== 32'hDEAD_BEEF) begin
      $display("sram_tb: rdata changed early, %h", rdata);
      errors++;
    end
    step();
    if (rdata !== 32'h1234_5678) begin
      $display("sram_tb: second read wrong, rdata %h", rdata);
      errors++;
    end

    // Read through the BIST port
    bist_en = 1'b1;
    step();
    step();
    bist_req = 1'b1;
    bist_addr = 8'd4;
    step();
    bist_req = 1'b0;
    bist_en = 1'b0;
    step();
    step();
    if (rdata !== 32'h1234_5678) begin
      $display("sram_tb: BIST read wrong, rdata %h", rdata);
      errors++;
    end

    if (errors == 0)
      $display("BENCH PASS");
    else
      $error("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
