source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE).odb $::env(STAGE).sdc
set reports $::env(REPORTS_DIR)/$::env(STAGE)

switch $::env(PARASITICS) {
  placement {
    estimate_parasitics -placement
  }
  global_routing {
    estimate_parasitics -global_routing
  }
  extraction {
    source $::env(FLOW_DIR)/parasitics.tcl
    read_extracted_parasitics $::env(RESULTS_DIR)/$::env(STAGE)
  }
}

proc reported {command} {
  with_output_to_variable text {uplevel 1 $command}
  if {![regexp {(-?[0-9.]+(e[-+]?[0-9]+)?)\s*$} [string trim $text] -> value]} {
    error "no figure in: $text"
  }
  return $value
}

proc scene_slack {delay scene} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay $delay -scene $scene -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  format %.3f $worst
}

set summary [open ${reports}_summary.txt w]
with_output_to_variable area {report_design_area}
regexp {Design area ([0-9.]+) um\^2 ([0-9.]+)% utilization} $area -> design_area utilization
puts $summary "stage $::env(STAGE)"
puts $summary "parasitics $::env(PARASITICS)"
set standard_cells 0
set standard_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match {sg13g2_fill*} [$master getName]]} {
    incr standard_cells
    set standard_area [expr {$standard_area + [$master getWidth] * [$master getHeight]}]
  }
}
set microns [[ord::get_db_block] getDbUnitsPerMicron]
puts $summary "cells $standard_cells"
puts $summary "cell_area_um2 [format %.0f [expr {$standard_area / $microns / $microns}]]"
puts $summary "design_area_um2 $design_area"
puts $summary "utilization_pct $utilization"
puts $summary "setup_tns_ns [reported {report_tns -max -digits 3}]"
puts $summary "hold_tns_ns [reported {report_tns -min -digits 3}]"
foreach scene {slow fast} {
  puts $summary "setup_slack_${scene}_ns [scene_slack max $scene]"
  puts $summary "hold_slack_${scene}_ns [scene_slack min $scene]"
}

# signal nets with two or more pins and no wire, once the layout is routed
if {$::env(PARASITICS) eq "extraction"} {
  set unrouted 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  puts $summary "unrouted_nets $unrouted"
}
close $summary

report_checks -path_delay max -group_path_count 500 -endpoint_path_count 1 -digits 3 > ${reports}_paths.rpt
report_checks -path_delay min -group_path_count 50 -endpoint_path_count 1 -digits 3 > ${reports}_hold.rpt
report_clock_skew -digits 3 > ${reports}_skew.rpt

if {$::env(STAGE) eq "3_place"} {
  write_def $::env(RESULTS_DIR)/$::env(STAGE).def
}
