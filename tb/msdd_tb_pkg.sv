// Testbench shared state

package msdd_tb_pkg;

  // Core clock count and arming
  longint cycle = 0;
  bit     armed = 1'b0;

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

  function automatic void guard_error(string message);
    guard_errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic void probe_error(string message);
    probe_errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

endpackage
