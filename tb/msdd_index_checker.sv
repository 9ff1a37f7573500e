// Array index bound checkers

// Compile this file before tb/msdd_tb.sv, which prints the counts only where this macro is defined
`define MSDD_INDEX_CHECKER

package msdd_index_pkg;

  import msdd_tb_pkg::*;

  localparam int CHECKERS = 2 * msdd_pkg::DETECTORS * msdd_pkg::ENGINES;
  localparam int MESSAGE_LIMIT = 5;

  int     checker_count = 0;
  longint checks[$];
  string  names[$];
  bit     reported = 1'b0;

  function automatic int register(string name);
    checker_count++;
    checks.push_back(0);
    names.push_back(name);
    return checker_count - 1;
  endfunction

  // Print the counts and return the faults
  function automatic int index_report();
    int faults = 0;
    reported = 1'b1;
    if (checker_count == 0) begin
      $display("[cycle %0d] index checkers: none bound, no msdd_engine or msdd_result in the hierarchy", cycle);
      return 0;
    end
    if (checker_count != CHECKERS) begin
      $display("ERROR cycle %0d: %0d index checkers bound, expected %0d", cycle, checker_count, CHECKERS);
      faults++;
    end
    foreach (checks[i]) begin
      $display("[cycle %0d] index checks %0d in %s", cycle, checks[i], names[i]);
      if (checks[i] == 0) begin
        $display("ERROR cycle %0d: %s checked no read", cycle, names[i]);
        faults++;
      end
    end
    return faults;
  endfunction

  // Catch a bench that skipped the report
  function automatic void check_reported();
    if (!reported) begin
      $display("ERROR index checkers: %0d bound, but the bench never reported their counts", checker_count);
      $display("BENCH FAIL");
    end
  endfunction

endpackage

// Engine rotation reads
module msdd_engine_index_checker (
  input logic       clk,
  input logic       rst_n,
  input logic       in_valid,
  input logic       in_first,
  input logic       valid_4,
  input logic [3:0] phase_4,
  input logic [2:0] cosine_select,
  input logic [2:0] sine_select
);

  import msdd_tb_pkg::*;
  import msdd_index_pkg::*;

  // Edges skipped before the first reset
  // The bench's simulator applies an asynchronous reset only at an edge, so an engine whose reset was already
  // low at time 0 keeps the valid flags of a random start until its gated clock runs. They pass stage 4 within
  // the three derotator and four engine stages, before any symbol of a search can get there.
  localparam int FLUSH_EDGES = 7;

  int         id;
  int         faults = 0;
  bit         reset_done = 1'b0;
  int         start_edges = 0;
  int         history_known = 0;
  logic [3:0] valid_history = '0;

  initial id = register($sformatf("%m"));

  final
    if (id == 0)
      check_reported();

  // Clear the valid history at each reset
  always @(negedge rst_n) begin
    reset_done = 1'b1;
    valid_history = '0;
    history_known = 4;
  end

  // Check the reads that stage 5 loads for a valid symbol
  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      reset_done = 1'b1;
      valid_history = '0;
      history_known = 4;
    end else if (!reset_done && start_edges < FLUSH_EDGES) begin
      start_edges++;
    end else begin
      if (valid_4 !== 1'b0) begin
        checks[id]++;
        if ((phase_4 <= 4'd8 && cosine_select <= 3'd4 && sine_select <= 3'd4) !== 1'b1) begin
          faults++;
          if (faults <= MESSAGE_LIMIT)
            probe_error($sformatf("%m: rotation read out of range, phase_4 %0d, cosine_select %0d, sine_select %0d",
                                  phase_4, cosine_select, sine_select));
        end
      end

      // A symbol that is not first reads the reference that stage 5 wrote eight edges earlier, four edges
      // after it passed stage 4. That symbol must have been valid, or the reads above miss a used value.
      if (history_known == 4 && in_valid === 1'b1 && in_first !== 1'b1 && valid_history[3] !== 1'b1) begin
        faults++;
        if (faults <= MESSAGE_LIMIT)
          probe_error($sformatf("%m: a valid symbol reads a reference rotated for an invalid slot"));
      end
      valid_history = {valid_history[2:0], valid_4 === 1'b1};
      if (history_known < 4)
        history_known++;
    end
  end

endmodule

// Result bit word reads
module msdd_result_index_checker (
  input logic       clk,
  input logic       rst_n,
  input logic       sending,
  input logic [3:0] word
);

  import msdd_tb_pkg::*;
  import msdd_index_pkg::*;

  localparam int FIRST_WORD = 1;
  localparam int LAST_WORD = msdd_pkg::RESULT_WORDS - 1;

  int id;
  int faults = 0;
  bit reset_done = 1'b0;

  initial id = register($sformatf("%m"));

  final
    if (id == 0)
      check_reported();

  always @(negedge rst_n)
    reset_done = 1'b1;

  // Check each bit word sent
  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      reset_done = 1'b1;
    end else if (reset_done && sending !== 1'b0) begin
      checks[id]++;
      if ((word >= 4'(FIRST_WORD) && word <= 4'(LAST_WORD)) !== 1'b1) begin
        faults++;
        if (faults <= MESSAGE_LIMIT)
          probe_error($sformatf("%m: bit word read out of range, word %0d while sending (%0d to %0d)", word,
                                FIRST_WORD, LAST_WORD));
      end
    end
  end

endmodule

bind msdd_engine msdd_engine_index_checker engine_index_checker (
  .clk           (clk),
  .rst_n         (rst_n),
  .in_valid      (in_valid),
  .in_first      (in_first),
  .valid_4       (valid_4),
  .phase_4       (phase_4),
  .cosine_select (cosine_select),
  .sine_select   (sine_select)
);

bind msdd_result msdd_result_index_checker result_index_checker (
  .clk     (clk),
  .rst_n   (rst_n),
  .sending (sending),
  .word    (word)
);
