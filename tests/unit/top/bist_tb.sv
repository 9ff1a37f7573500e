// Memory BIST unit bench

module bist_tb;

  localparam int TOP = 8;
  localparam int DET = 3;
  localparam int FAULT_MACRO = 5;
  localparam int FAULT_BIT = 3;
  localparam logic [7:0] FAULT_ADDR = 8'hA5;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic start = 1'b0;
  logic mem_quiet = 1'b0;
  logic fault_on = 1'b0;
  logic late_fault_on = 1'b0;
  int   errors = 0;
  int   cycle = 0;

  // Top-sized sequencer on eight 256x32 macros
  logic              top_busy;
  logic              top_en;
  logic              top_req;
  logic              top_write;
  logic [7:0]        top_addr;
  logic [31:0]       top_wdata;
  logic [TOP*32-1:0] top_rdata;
  logic [TOP*32-1:0] top_seen;
  logic              top_done;
  logic [TOP-1:0]    top_fail;

  msdd_bist #(.MACROS(TOP)) u_top_bist (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (start),
    .mem_quiet  (mem_quiet),
    .busy       (top_busy),
    .bist_en    (top_en),
    .bist_req   (top_req),
    .bist_write (top_write),
    .bist_addr  (top_addr),
    .bist_wdata (top_wdata),
    .rdata      (top_seen),
    .done       (top_done),
    .fail       (top_fail)
  );

  for (genvar m = 0; m < TOP; m++) begin : g_top
    msdd_sram_256x32 u_sram (
      .clk        (clk),
      .rst_n      (rst_n),
      .req        (1'b0),
      .write      (1'b0),
      .addr       (8'd0),
      .wdata      (32'd0),
      .rdata      (top_rdata[m*32 +: 32]),
      .bist_en    (top_en),
      .bist_req   (top_req),
      .bist_write (top_write),
      .bist_addr  (top_addr),
      .bist_wdata (top_wdata)
    );
  end

  // Stuck-at-1 cell on one macro, applied on the capture path
  logic [7:0] read_addr [3];

  int         read_count;
  logic [2:0] last_read;

  always_ff @(posedge clk) begin
    read_addr[0] <= top_addr;
    read_addr[1] <= read_addr[0];
    read_addr[2] <= read_addr[1];
    if (top_busy && top_req && !top_write)
      read_count <= read_count + 1;
    else if (!top_busy)
      read_count <= 0;
    last_read <= {last_read[1:0], top_req && !top_write && read_count == 2559};
  end

  // The late fault hits only the last read, to check fail against done
  always_comb begin
    top_seen = top_rdata;
    if (fault_on && read_addr[2] == FAULT_ADDR)
      top_seen[FAULT_MACRO*32 + FAULT_BIT] = 1'b1;
    if (late_fault_on && last_read[2])
      top_seen[2*32] = ~top_rdata[2*32];
  end

  // Instance-sized sequencer on two 256x32 and one 256x16 macro
  logic              det_busy;
  logic              det_en;
  logic              det_req;
  logic              det_write;
  logic [7:0]        det_addr;
  logic [31:0]       det_wdata;
  logic [DET*32-1:0] det_rdata;
  logic              det_done;
  logic [DET-1:0]    det_fail;

  msdd_bist #(.MACROS(DET), .NARROW(3'b100)) u_det_bist (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (start),
    .mem_quiet  (mem_quiet),
    .busy       (det_busy),
    .bist_en    (det_en),
    .bist_req   (det_req),
    .bist_write (det_write),
    .bist_addr  (det_addr),
    .bist_wdata (det_wdata),
    .rdata      (det_rdata),
    .done       (det_done),
    .fail       (det_fail)
  );

  for (genvar m = 0; m < 2; m++) begin : g_det
    msdd_sram_256x32 u_sram (
      .clk        (clk),
      .rst_n      (rst_n),
      .req        (1'b0),
      .write      (1'b0),
      .addr       (8'd0),
      .wdata      (32'd0),
      .rdata      (det_rdata[m*32 +: 32]),
      .bist_en    (det_en),
      .bist_req   (det_req),
      .bist_write (det_write),
      .bist_addr  (det_addr),
      .bist_wdata (det_wdata)
    );
  end

  msdd_sram_256x16 u_survivor (
    .clk        (clk),
    .rst_n      (rst_n),
    .req        (1'b0),
    .write      (1'b0),
    .addr       (8'd0),
    .wdata      (16'd0),
    .rdata      (det_rdata[64 +: 16]),
    .bist_en    (det_en),
    .bist_req   (det_req),
    .bist_write (det_write),
    .bist_addr  (det_addr),
    .bist_wdata (det_wdata[15:0])
  );

  assign det_rdata[95:80] = 16'h0;

  always #5 clk = ~clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  // Check the enable guard cycles at the wrapper inputs
  logic       en_last;
  logic [1:0] quiet_history;

  always @(posedge clk) begin
    en_last <= top_en;
    quiet_history <= {quiet_history[0], !top_req && mem_quiet};
    if (rst_n && en_last != top_en && !(quiet_history[0] && !top_req && mem_quiet)) begin
      $display("bist_tb: bist_en changed at cycle %0d without quiet cycles on each side", cycle);
      errors++;
    end
    if (rst_n && top_en && !mem_quiet) begin
      $display("bist_tb: bist_en high while functional requests run, cycle %0d", cycle);
      errors++;
    end
  end

  // Compare the operation stream with March C-
  typedef struct packed {
    logic        write;
    logic [7:0]  addr;
    logic [31:0] data;
  } op_t;

  op_t march [$];

  function automatic void build_march();
    logic [31:0] zero;
    logic [7:0]  addr;
    march.delete();
    for (int background = 0; background < 2; background++) begin
      zero = background ? 32'h5555_5555 : 32'h0;
      for (int element = 0; element < 6; element++) begin
        for (int step = 0; step < 256; step++) begin
          addr = (element == 3 || element == 4) ? 8'(255 - step) : 8'(step);
          case (element)
            0: march.push_back('{1'b1, addr, zero});
            1, 3: begin
              march.push_back('{1'b0, addr, zero});
              march.push_back('{1'b1, addr, ~zero});
            end
            2, 4: begin
              march.push_back('{1'b0, addr, ~zero});
              march.push_back('{1'b1, addr, zero});
            end
            default: march.push_back('{1'b0, addr, zero});
          endcase
        end
      end
    end
  endfunction

  always @(posedge clk) begin
    if (rst_n && top_req) begin
      if (march.size() == 0) begin
        $display("bist_tb: operation beyond the March sequence, cycle %0d", cycle);
        errors++;
      end else begin
        if (top_write != march[0].write || top_addr != march[0].addr ||
            (top_write && top_wdata != march[0].data)) begin
          $display("bist_tb: operation %0d is %b %h %h, expected %b %h %h", 5120 - march.size(),
                   top_write, top_addr, top_wdata, march[0].write, march[0].addr, march[0].data);
          errors++;
        end
        void'(march.pop_front());
      end
    end
  end

  // Check fail against done
  logic [TOP-1:0] fail_before [2];
  logic           done_last;

  always @(posedge clk) begin
    fail_before[0] <= top_fail;
    fail_before[1] <= fail_before[0];
    done_last <= top_done;
    if (top_done && !done_last && (fail_before[0] != top_fail || fail_before[1] != top_fail)) begin
      $display("bist_tb: fail changed within two cycles of done, cycle %0d", cycle);
      errors++;
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  // Run one session and check its length and results
  task automatic session(input string name, input logic [TOP-1:0] top_expect, input int quiet_delay);
    int started;
    int length;
    $display("bist_tb: session %s", name);
    start = 1'b1;
    mem_quiet = 1'b0;
    started = cycle;
    build_march();
    wait_cycles(quiet_delay);
    if (top_en || det_en) begin
      $display("bist_tb: bist_en rose before the memories were quiet");
      errors++;
    end
    if (!top_busy || !det_busy) begin
      $display("bist_tb: busy not raised while waiting for quiet");
      errors++;
    end
    mem_quiet = 1'b1;
    while (!(top_done && det_done) && cycle - started < 7000)
      wait_cycles(1);
    length = cycle - started - quiet_delay;
    $display("bist_tb: %s done after %0d cycles, top fail %b, instance fail %b", name, length, top_fail, det_fail);
    if (length > 6000) begin
      $display("bist_tb: session too long");
      errors++;
    end
    if (top_fail !== top_expect) begin
      $display("bist_tb: top fail %b, expected %b", top_fail, top_expect);
      errors++;
    end
    if (march.size() != 0) begin
      $display("bist_tb: %0d operations missing", march.size());
      errors++;
    end
    if (det_fail !== '0) begin
      $display("bist_tb: instance fail %b, expected 000", det_fail);
      errors++;
    end

    // Toggle start inside the held phase: done stays until start falls
    wait_cycles(20);
    if (!top_done || top_busy) begin
      $display("bist_tb: done not held while start is 1");
      errors++;
    end
    start = 1'b0;
    wait_cycles(2);
    if (top_done || det_done) begin
      $display("bist_tb: done still 1 after start fell");
      errors++;
    end
    if (top_fail !== top_expect) begin
      $display("bist_tb: fail not held after the session");
      errors++;
    end
    mem_quiet = 1'b0;
    wait_cycles(5);
  endtask

  initial begin
    $display("bist_tb: start");

    // Start already high when reset ends: no session
    start = 1'b1;
    wait_cycles(4);
    rst_n = 1'b1;
    wait_cycles(20);
    if (top_busy || det_busy || top_en) begin
      $display("bist_tb: a start held through reset began a session");
      errors++;
    end
    start = 1'b0;
    wait_cycles(3);

    session("clean", '0, 7);

    fault_on = 1'b1;
    session("stuck cell", TOP'(1) << FAULT_MACRO, 3);

    fault_on = 1'b0;
    late_fault_on = 1'b1;
    session("late fault", TOP'(1) << 2, 1);

    // A rise of start during a session is ignored
    late_fault_on = 1'b0;
    build_march();
    start = 1'b1;
    mem_quiet = 1'b1;
    wait_cycles(100);
    start = 1'b0;
    wait_cycles(3);
    start = 1'b1;
    wait_cycles(5200);
    if (!top_done) begin
      $display("bist_tb: session restarted by a second rise");
      errors++;
    end
    wait_cycles(3);
    start = 1'b0;
    wait_cycles(3);
    if (top_fail !== '0) begin
      $display("bist_tb: fail not cleared by a new session");
      errors++;
    end

    if (errors == 0)
      $display("BENCH PASS");
    else
      $error("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #1000000;
    $error("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
