// Memory BIST unit testbench

module msdd_bist_unit_tb;

  import msdd_bist_fault_pkg::*;

  localparam int BIST_BOUND = 6000;
  localparam int MARCH_CYCLES = 5120;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   errors = 0;
  int   cycle = 0;

  always #5 clk = ~clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // Sequencer as in a detector instance: two wide macros and the narrow survivor memory
  logic        det_start = 1'b0;
  logic        det_quiet = 1'b1;
  logic        det_busy;
  logic        det_en;
  logic        det_req;
  logic        det_write;
  logic [7:0]  det_addr;
  logic [31:0] det_wdata;
  logic [95:0] det_rdata;
  logic        det_done;
  logic [2:0]  det_fail;

  msdd_bist #(.MACROS(3), .NARROW(3'b100)) u_det_bist (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (det_start),
    .mem_quiet  (det_quiet),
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

  msdd_bist_memory #(.WIDTH(32)) u_det_mem0 (clk, det_en, det_req, det_write, det_addr, det_wdata, det_rdata[31:0]);
  msdd_bist_memory #(.WIDTH(32)) u_det_mem1 (clk, det_en, det_req, det_write, det_addr, det_wdata, det_rdata[63:32]);
  msdd_bist_memory #(.WIDTH(16)) u_det_mem2 (clk, det_en, det_req, det_write, det_addr, det_wdata, det_rdata[95:64]);

  // Sequencer as at the top: eight wide queue macros
  logic         top_start = 1'b0;
  logic         top_busy;
  logic         top_en;
  logic         top_req;
  logic         top_write;
  logic [7:0]   top_addr;
  logic [31:0]  top_wdata;
  logic [255:0] top_rdata;
  logic         top_done;
  logic [7:0]   top_fail;

  msdd_bist #(.MACROS(8)) u_top_bist (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (top_start),
    .mem_quiet  (1'b1),
    .busy       (top_busy),
    .bist_en    (top_en),
    .bist_req   (top_req),
    .bist_write (top_write),
    .bist_addr  (top_addr),
    .bist_wdata (top_wdata),
    .rdata      (top_rdata),
    .done       (top_done),
    .fail       (top_fail)
  );

  for (genvar i = 0; i < 8; i++) begin : g_queue
    msdd_bist_memory #(.WIDTH(32)) u_mem (clk, top_en, top_req, top_write, top_addr, top_wdata,
                                          top_rdata[32*i+31:32*i]);
  end

  // Pin rules, checked every cycle
  logic       det_last_en = 1'b0;
  logic       det_last_req = 1'b0;
  logic       det_last_quiet = 1'b0;
  logic       det_last_done = 1'b0;
  logic [2:0] det_last_fail = '0;
  int         det_fail_settled = 0;
  logic       det_last_start = 1'b0;
  bit         det_running = 1'b0;

  always @(negedge clk) begin
    if (rst_n) begin
      if (det_en !== det_last_en && (det_req !== 1'b0 || det_last_req !== 1'b0))
        fail("detector: bist_en changed next to a BIST request");
      if (det_en === 1'b1 && det_last_en === 1'b0 && det_last_quiet !== 1'b1)
        fail("detector: bist_en rose without a quiet cycle before it");
      if (det_en === 1'b1 && det_busy !== 1'b1)
        fail("detector: bist_en while not busy");
      if (det_start === 1'b1 && det_last_start === 1'b0)
        det_running = 1'b1;
      if (det_fail !== det_last_fail) begin
        det_fail_settled = cycle;
        if (!det_running)
          fail("detector: fail changed after done rose, before a new start");
      end
      if (det_done === 1'b1 && det_last_done === 1'b0) begin
        det_running = 1'b0;
        if (cycle - det_fail_settled < 2)
          fail($sformatf("detector: done rose %0d cycles after fail settled", cycle - det_fail_settled));
      end
      if (det_done === 1'b0 && det_last_done === 1'b1 && det_start !== 1'b0)
        fail("detector: done fell while start was 1");
    end
    det_last_en = det_en;
    det_last_req = det_req;
    det_last_quiet = det_quiet;
    det_last_done = det_done;
    det_last_fail = det_fail;
    det_last_start = det_start;
  end

  logic       top_last_en = 1'b0;
  logic       top_last_req = 1'b0;
  logic       top_last_done = 1'b0;
  logic [7:0] top_last_fail = '0;
  int         top_fail_settled = 0;
  logic       top_last_start = 1'b0;
  bit         top_running = 1'b0;

  always @(negedge clk) begin
    if (rst_n) begin
      if (top_en !== top_last_en && (top_req !== 1'b0 || top_last_req !== 1'b0))
        fail("top: bist_en changed next to a BIST request");
      if (top_en === 1'b1 && top_busy !== 1'b1)
        fail("top: bist_en while not busy");
      if (top_start === 1'b1 && top_last_start === 1'b0)
        top_running = 1'b1;
      if (top_fail !== top_last_fail) begin
        top_fail_settled = cycle;
        if (!top_running)
          fail("top: fail changed after done rose, before a new start");
      end
      if (top_done === 1'b1 && top_last_done === 1'b0) begin
        top_running = 1'b0;
        if (cycle - top_fail_settled < 2)
          fail($sformatf("top: done rose %0d cycles after fail settled", cycle - top_fail_settled));
      end
      if (top_done === 1'b0 && top_last_done === 1'b1 && top_start !== 1'b0)
        fail("top: done fell while start was 1");
    end
    top_last_en = top_en;
    top_last_req = top_req;
    top_last_done = top_done;
    top_last_fail = top_fail;
    top_last_start = top_start;
  end

  // Record the detector sequencer's operations
  typedef struct {
    logic        write;
    logic [7:0]  addr;
    logic [31:0] wdata;
  } operation_t;

  operation_t operations [$];

  always @(negedge clk)
    if (rst_n && det_req === 1'b1)
      operations.push_back('{det_write, det_addr, det_wdata});

  // Check one element: 256 operations or pairs in one address order
  function automatic void check_element(int first, int pairs, bit read_first, logic [31:0] data, int direction,
                                        string what);
    int step = pairs ? 2 : 1;
    int up = 1;
    int down = 1;
    for (int a = 0; a < 256; a++) begin
      operation_t op = operations[first + a * step];
      up &= op.addr == 8'(a);
      down &= op.addr == 8'(255 - a);
      if (op.write !== !read_first)
        fail($sformatf("%s: operation %0d is a %s", what, a * step, op.write ? "write" : "read"));
      if (pairs) begin
        operation_t second = operations[first + a * step + 1];
        if (second.write !== 1'b1 || second.addr !== op.addr || second.wdata !== data)
          fail($sformatf("%s: address %h, second operation write %b addr %h data %h", what, op.addr,
                         second.write, second.addr, second.wdata));
      end else if (!read_first && op.wdata !== data) begin
        fail($sformatf("%s: address %h written with %h, expected %h", what, op.addr, op.wdata, data));
      end
    end
    if ((direction > 0 && !up) || (direction < 0 && !down) || (direction == 0 && !up && !down))
      fail($sformatf("%s: addresses not in the March order", what));
  endfunction

  // Check a session against March C- with a solid and a checkerboard background
  task automatic check_march(input string what);
    logic [31:0] zero;
    logic [31:0] one;
    int          base;
    int          errors_before = errors;
    if (operations.size() != 2 * 2560) begin
      fail($sformatf("%s: %0d BIST operations, expected 5120", what, operations.size()));
      return;
    end
    for (int b = 0; b < 2; b++) begin
      base = b * 2560;
      zero = operations[base].wdata;
      one = ~zero;
      if (b == 0 ? zero !== 32'h0000_0000 : (zero !== 32'h5555_5555 && zero !== 32'hAAAA_AAAA))
        fail($sformatf("%s: background %0d starts with %h", what, b, zero));
      check_element(base, 0, 1'b0, zero, 0, $sformatf("%s, background %0d, w0", what, b));
      check_element(base + 256, 1, 1'b1, one, 1, $sformatf("%s, background %0d, up r0 w1", what, b));
      check_element(base + 768, 1, 1'b1, zero, 1, $sformatf("%s, background %0d, up r1 w0", what, b));
      check_element(base + 1280, 1, 1'b1, one, -1, $sformatf("%s, background %0d, down r0 w1", what, b));
      check_element(base + 1792, 1, 1'b1, zero, -1, $sformatf("%s, background %0d, down r1 w0", what, b));
      check_element(base + 2304, 0, 1'b1, zero, 0, $sformatf("%s, background %0d, r0", what, b));
    end
    if (errors == errors_before)
      $display("%s: 5120 operations in March C- order", what);
  endtask

  // One detector session; the functional side stays busy for a while after the start
  task automatic detector_session(input logic [2:0] expected, input string what);
    int started;
    int waited = 0;
    @(negedge clk);
    operations.delete();
    det_quiet = 1'b0;
    det_start = 1'b1;
    started = cycle;
    repeat (5) @(negedge clk);
    if (det_busy !== 1'b1)
      fail($sformatf("%s: busy not raised", what));
    if (det_en !== 1'b0)
      fail($sformatf("%s: bist_en raised while the functional side was active", what));
    det_quiet = 1'b1;
    while (det_done !== 1'b1 && waited < 8000) begin
      @(negedge clk);
      waited++;
    end
    if (det_done !== 1'b1)
      fail($sformatf("%s: no done", what));
    else if (cycle - started > BIST_BOUND || cycle - started < MARCH_CYCLES)
      fail($sformatf("%s: session of %0d cycles", what, cycle - started));
    if (det_fail !== expected)
      fail($sformatf("%s: fail %b, expected %b", what, det_fail, expected));
    $display("%s: fail %b after %0d cycles", what, det_fail, cycle - started);
    check_march(what);
    repeat (20) @(negedge clk);
    if (det_done !== 1'b1 || det_busy !== 1'b0)
      fail($sformatf("%s: done %b busy %b while start is held", what, det_done, det_busy));
    det_start = 1'b0;
    repeat (10) @(negedge clk);
    if (det_done !== 1'b0)
      fail($sformatf("%s: done still 1 after start fell", what));
    if (det_fail !== expected)
      fail($sformatf("%s: fail changed to %b after the session", what, det_fail));
  endtask

  task automatic top_session(input logic [7:0] expected, input string what);
    int started;
    int waited = 0;
    @(negedge clk);
    top_start = 1'b1;
    started = cycle;
    while (top_done !== 1'b1 && waited < 8000) begin
      @(negedge clk);
      waited++;
    end
    if (top_done !== 1'b1)
      fail($sformatf("%s: no done", what));
    else if (cycle - started > BIST_BOUND || cycle - started < MARCH_CYCLES)
      fail($sformatf("%s: session of %0d cycles", what, cycle - started));
    if (top_fail !== expected)
      fail($sformatf("%s: fail %b, expected %b", what, top_fail, expected));
    $display("%s: fail %b after %0d cycles", what, top_fail, cycle - started);
    top_start = 1'b0;
    repeat (10) @(negedge clk);
  endtask

  initial begin
    $display("msdd_bist_unit_tb: start");
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // Clean memories
    detector_session(3'b000, "detector, no fault");
    top_session(8'h00, "top, no fault");

    // Stuck bits in one macro at a time
    u_det_mem1.fault = STUCK_AT_1;
    u_det_mem1.fault_addr = 8'h37;
    u_det_mem1.fault_bit = 9;
    detector_session(3'b010, "detector, buffer 1 bit 9 stuck at 1");
    u_det_mem1.fault = NONE;
    u_det_mem2.fault = STUCK_AT_0;
    u_det_mem2.fault_addr = 8'hC8;
    u_det_mem2.fault_bit = 15;
    detector_session(3'b100, "detector, survivor memory bit 15 stuck at 0");
    u_det_mem2.fault = NONE;
    detector_session(3'b000, "detector, faults removed");
    g_queue[6].u_mem.fault = STUCK_AT_0;
    g_queue[6].u_mem.fault_addr = 8'h00;
    g_queue[6].u_mem.fault_bit = 31;
    top_session(8'b0100_0000, "top, slot 6 bit 31 stuck at 0");
    g_queue[6].u_mem.fault = NONE;

    // An address decoder fault: writes to one address also land on another
    u_det_mem0.fault = ALIAS;
    u_det_mem0.fault_addr = 8'h12;
    u_det_mem0.alias_addr = 8'h93;
    detector_session(3'b001, "detector, buffer 0 address 93 also writes 12");
    u_det_mem0.fault = NONE;
    g_queue[2].u_mem.fault = STUCK_AT_1;
    g_queue[2].u_mem.fault_addr = 8'hFF;
    g_queue[2].u_mem.fault_bit = 0;
    top_session(8'b0000_0100, "top, slot 2 bit 0 stuck at 1");
    g_queue[2].u_mem.fault = NONE;

    // A fault seen only in the last read of the session, to time fail against done
    g_queue[7].u_mem.fault = LAST_READ;
    g_queue[7].u_mem.fault_addr = 8'hFF;
    g_queue[7].u_mem.fault_bit = 4;
    g_queue[7].u_mem.reads = 0;
    top_session(8'b1000_0000, "top, slot 7 wrong in its last read");

    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("BIST unit bench failed");
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
