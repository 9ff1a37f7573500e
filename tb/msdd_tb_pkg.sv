// Testbench shared state

package msdd_tb_pkg;

  // Core clock count and arming
  longint cycle = 0;
  bit     armed = 1'b0;
  int     core_resets = 0;

  // March C- with two backgrounds: 10 operations per address, 256 addresses, twice
  localparam int MARCH_OPERATIONS = 5120;

  // Macro guards
  int     guard_count = 0;
  int     guard_errors = 0;
  int     guard_changes[$];
  string  guard_names[$];

  // Detector probes
  int     probe_count = 0;
  int     probe_errors = 0;
  int     next_instance = 0;
  int     dispatch_count = 0;

  // Engine clock gates
  int     gate_count = 0;
  longint gate_edges[$];
  string  gate_names[$];

  function automatic void guard_error(string message);
    guard_errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic void probe_error(string message);
    probe_errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

endpackage
