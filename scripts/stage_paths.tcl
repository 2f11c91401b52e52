# stage starts: every register and SRAM clock pin
set srams [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*" *]
set starts [concat [all_registers -clock_pins] [get_pins -of_objects $srams -filter "lib_pin_name =~ ?_CLK"]]
set sram_inputs [get_pins -of_objects $srams -filter "direction == input && lib_pin_name !~ ?_CLK"]

set units {
  lanes    {lane\[*}
  sorters  {u_sorter_*}
  matrix   {u_matrix.*}
}
set ends {}
foreach {unit pattern} $units {
  dict set ends $unit {}
}
# functional data inputs only: recovery, scan data and scan enable are left to sign-off
set register_inputs [get_pins -of_objects [all_registers -edge_triggered] -filter "lib_pin_name == D"]
foreach pin [concat $register_inputs $sram_inputs] {
  set name [get_full_name $pin]
  foreach {unit pattern} $units {
    if {[string match $pattern $name]} {
      dict lappend ends $unit $pin
      break
    }
  }
}

set report [open $::env(CHECK_OUT).rpt w]
foreach clock [all_clocks] {
  puts $report "clock [get_name $clock] period [format %.3f [get_property $clock period]]"
}
close $report

foreach {unit pattern} $units {
  set pins [dict get $ends $unit]
  set report [open $::env(CHECK_OUT).rpt a]
  puts $report "unit $unit endpoints [llength $pins]"
  close $report
  if {[llength $pins] == 0} {
    continue
  }
  report_checks -path_delay max -from $starts -to $pins -group_path_count 1000000 \
    -endpoint_path_count 1 -format end -digits 3 >> $::env(CHECK_OUT).rpt
  report_checks -path_delay max -from $starts -to $pins -format full_clock_expanded \
    -fields {fanout cap slew} -digits 3 >> $::env(CHECK_OUT).rpt
}
