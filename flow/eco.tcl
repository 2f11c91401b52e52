source $::env(FLOW_DIR)/parasitics.tcl
set_propagated_clock [all_clocks]
set stem $::env(RESULTS_DIR)/5_2_route
read_extracted_parasitics $stem

proc worst_slack {kind} {
  with_output_to_variable text {report_worst_slack -$kind -digits 3}
  regexp {(-?[0-9.]+)\s*$} [string trim $text] -> value
  return $value
}

set report [open $::env(REPORTS_DIR)/5_3_eco.txt w]
set setup [worst_slack max]
set hold [worst_slack min]
puts $report "routed: setup $setup ns, hold $hold ns"

# the last misses are mended on the extracted wires, and only the nets that
# the repair touched are routed again. The setup margin of 0.2 ns covers
# what the router's timer still reads short of sign-off's on long wires;
# the flow clears the hold margin in this stage, so the clock tree's 0.1 ns
# is given again.
# Sign-off's timer reads some stages that drive long wires slower than the
# router's, past that margin; flow/eco_sizes.tcl takes the slow stages of
# sign-off's last misses up in size, and it fails if a cell is not the one
# that it names.
if {$setup < 0.2 || $hold < 0.1 || [file size $::env(FLOW_DIR)/eco_sizes.tcl] > 0} {
  global_route -start_incremental
  repair_design_helper
  repair_timing -setup_margin 0.2 -hold_margin 0.1 -repair_tns 100 \
    {*}[expr {$::env(MATCH_CELL_FOOTPRINT) ? "-match_cell_footprint" : ""}]
  source $::env(FLOW_DIR)/eco_sizes.tcl
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
  if {[check_antennas]} {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
  }
  read_extracted_parasitics $stem
  puts $report "repaired: setup [worst_slack max] ns, hold [worst_slack min] ns"
}
close $report
