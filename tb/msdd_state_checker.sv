// Hold, request and result bit checkers

// Compile this file before tb/msdd_tb.sv, which prints the counts only where this macro is defined
`define MSDD_STATE_CHECKER

package msdd_state_pkg;

  import msdd_tb_pkg::*;

  localparam int MESSAGE_LIMIT = 5;

  // Expected bindings: one traceback and one result unit per instance, one collector
  localparam int TRACEBACKS = msdd_pkg::DETECTORS;
  localparam int RESULTS = msdd_pkg::DETECTORS;
  localparam int COLLECTORS = 1;

  typedef enum int {
    TRACEBACK,
    RESULT,
    COLLECTOR
  } kind_t;

  int     checker_count = 0;
  int     faults = 0;
  kind_t  kinds[$];
  string  names[$];
  longint checks[$];
  longint events[$];
  string  event_names[$];
  bit     reported = 1'b0;

  function automatic int register(kind_t kind, string name, string event_name);
    checker_count++;
    kinds.push_back(kind);
    names.push_back(name);
    checks.push_back(0);
    events.push_back(0);
    event_names.push_back(event_name);
    return checker_count - 1;
  endfunction

  function automatic void fault(string message);
    faults++;
    probe_error(message);
  endfunction

  // Print the counts and return the binding faults
  function automatic int state_report();
    int bound [3] = '{0, 0, 0};
    int expected [3] = '{TRACEBACKS, RESULTS, COLLECTORS};
    string labels [3] = '{"traceback", "result", "collector"};
    int missing = 0;
    reported = 1'b1;
    if (checker_count == 0) begin
      $display("[cycle %0d] state checkers: none bound, no msdd_traceback, msdd_result or msdd_collect in the hierarchy",
               cycle);
      return 0;
    end
    foreach (names[i]) begin
      bound[kinds[i]]++;
      $display("[cycle %0d] state checks %0d, %0d %s in %s", cycle, checks[i], events[i], event_names[i], names[i]);
    end
    for (int k = 0; k < 3; k++)
      if (bound[k] != expected[k]) begin
        $display("ERROR cycle %0d: %0d %s state checkers bound, expected %0d", cycle, bound[k], labels[k],
                 expected[k]);
        missing++;
      end
    return missing;
  endfunction

  // Catch a bench that skipped the report
  function automatic void check_reported();
    if (!reported) begin
      $display("ERROR state checkers: %0d bound, but the bench never reported their counts", checker_count);
      $display("BENCH FAIL");
    end
  endfunction

endpackage

// Survivor memory requests during a BIST hold
module msdd_traceback_hold_checker (
  input logic clk,
  input logic rst_n,
  input logic hold,
  input logic write_request,
  input logic read_request,
  input logic mem_request
);

  import msdd_tb_pkg::*;
  import msdd_state_pkg::*;

  int   id;
  int   messages = 0;
  logic last_hold = 1'b0;

  initial id = register(TRACEBACK, $sformatf("%m"), "holds met a survivor access");

  final
    if (id == 0)
      check_reported();

  // Read on the falling edge, where the request has settled
  always @(negedge clk) begin
    if (!armed || rst_n !== 1'b1) begin
      last_hold = 1'b0;
    end else begin
      if (hold === 1'b1) begin
        checks[id]++;
        if (last_hold !== 1'b1 && (write_request === 1'b1 || read_request === 1'b1))
          events[id]++;
        if (mem_request !== 1'b0) begin
          messages++;
          if (messages <= MESSAGE_LIMIT)
            fault($sformatf("%m: survivor memory request during a BIST hold (write %b, read %b)", write_request,
                                read_request));
        end
      end
      last_hold = hold;
    end
  end

endmodule

// Result requests at the collector outside a BIST hold
module msdd_collect_request_checker (
  input logic                                clk,
  input logic                                rst_n,
  input logic                                hold,
  input logic [msdd_pkg::DETECTORS-1:0]      req
);

  import msdd_tb_pkg::*;
  import msdd_state_pkg::*;

  int   id;
  int   messages = 0;
  logic last_hold = 1'b0;

  initial id = register(COLLECTOR, $sformatf("%m"), "holds met a waiting request");

  final
    if (id == 0)
      check_reported();

  always @(negedge clk) begin
    if (!armed || rst_n !== 1'b1) begin
      last_hold = 1'b0;
    end else begin
      if (hold === 1'b0) begin
        checks[id]++;
        if ($countones(req) > 1 || $isunknown(req)) begin
          messages++;
          if (messages <= MESSAGE_LIMIT)
            fault($sformatf("%m: requests %b meet outside a BIST hold", req));
        end
      end else if (last_hold !== 1'b1 && req !== '0) begin
        events[id]++;
      end
      last_hold = hold;
    end
  end

endmodule

// Bits shifted into the result register before each header
module msdd_result_bits_checker (
  input logic       clk,
  input logic       rst_n,
  input logic       clear,
  input logic       bit_valid,
  input logic       sending,
  input logic [3:0] word,
  input logic       res_valid,
  input logic       res_first
);

  import msdd_tb_pkg::*;
  import msdd_state_pkg::*;

  int   id;
  int   messages = 0;
  int   bits = 0;
  bit   known = 1'b0;
  logic last_clear = 1'b0;

  initial id = register(RESULT, $sformatf("%m"), "clears met a traceback");

  final
    if (id == 0)
      check_reported();

  // Count from a reset, the first cycle of a clear or the last word of a send to the next header
  // A bit that arrives in the first cycle of a clear was read before it, so it does not count.
  always @(negedge clk) begin
    if (rst_n !== 1'b1) begin
      bits = 0;
      known = rst_n === 1'b0;
      last_clear = 1'b0;
    end else if (armed) begin
      if (res_valid === 1'b1 && res_first === 1'b1) begin
        checks[id]++;
        if (known && bits != msdd_pkg::SYMBOLS) begin
          messages++;
          if (messages <= MESSAGE_LIMIT)
            fault($sformatf("%m: header sent after %0d bits entered the result register, expected %0d", bits,
                                msdd_pkg::SYMBOLS));
        end
      end
      if (clear === 1'b1 && last_clear !== 1'b1) begin
        if (bit_valid === 1'b1 || (bits > 0 && bits < msdd_pkg::SYMBOLS))
          events[id]++;
        bits = 0;
        known = 1'b1;
      end else if (sending === 1'b1 && word == 4'(msdd_pkg::RESULT_WORDS - 1)) begin
        bits = bit_valid === 1'b1 ? 1 : 0;
        known = 1'b1;
      end else if (bit_valid === 1'b1) begin
        bits++;
      end
      last_clear = clear;
    end
  end

endmodule

bind msdd_traceback msdd_traceback_hold_checker traceback_hold_checker (
  .clk           (clk),
  .rst_n         (rst_n),
  .hold          (hold),
  .write_request (write_request),
  .read_request  (read_request),
  .mem_request   (mem_request)
);

bind msdd_collect msdd_collect_request_checker collect_request_checker (
  .clk   (clk),
  .rst_n (rst_n),
  .hold  (hold),
  .req   (req)
);

bind msdd_result msdd_result_bits_checker result_bits_checker (
  .clk       (clk),
  .rst_n     (rst_n),
  .clear     (clear),
  .bit_valid (bit_valid),
  .sending   (sending),
  .word      (word),
  .res_valid (res_valid),
  .res_first (res_first)
);
