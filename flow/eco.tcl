set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
set spef $::env(RESULTS_DIR)/5_2_route.spef

proc worst_slack {kind} {
  with_output_to_variable text {report_worst_slack -$kind -digits 3}
  regexp {(-?[0-9.]+)\s*$} [string trim $text] -> value
  return $value
}

proc extract {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}

extract $spef
set report [open $::env(REPORTS_DIR)/5_3_eco.txt w]
set setup [worst_slack max]
set hold [worst_slack min]
puts $report "routed: setup $setup ns, hold $hold ns"

# the last misses are mended on the extracted wires, and only the nets that
# the repair touched are routed again
if {$setup < 0 || $hold < 0} {
  global_route -start_incremental
  repair_timing_helper
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
  if {[check_antennas]} {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
  }
  extract $spef
  puts $report "repaired: setup [worst_slack max] ns, hold [worst_slack min] ns"
}
close $report
