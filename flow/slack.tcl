# Slack figures by corner

# Worst slack and total negative slack of one corner, from the endpoint list
proc corner_slack {corner side} {
  with_output_to_variable text {
    report_checks -path_delay $side -scenes $corner -format end -group_path_count 100000 -endpoint_path_count 1 -digits 3
  }
  set worst ""
  set total 0.0
  foreach line [split $text "\n"] {
    if {[regexp {\s[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
      }
    }
  }
  list $worst $total
}

# Write a table of setup and hold by corner
proc write_slack_table {path} {
  set handle [open $path w]
  puts $handle [format "%-6s %10s %10s %10s %10s" corner setup_wns setup_tns hold_wns hold_tns]
  foreach corner $::env(CORNERS) {
    lassign [corner_slack $corner max] setup_worst setup_total
    lassign [corner_slack $corner min] hold_worst hold_total
    puts $handle [format "%-6s %10.3f %10.3f %10.3f %10.3f" $corner $setup_worst $setup_total $hold_worst $hold_total]
  }
  close $handle
  puts [exec cat $path]
}

# Extract the routed wires and give them to every corner
proc extract_for_timing {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
