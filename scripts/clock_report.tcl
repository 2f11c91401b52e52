source [file join [file dirname [info script]] load_layout.tcl]

set corner $::env(CHECK_CORNER)
set least_lead $::env(CHECK_LEAST_LEAD)
set misses {}
if {!$::clock_tree_built} {
  lappend misses "the layout has no clock tree"
}

proc arrival {pin} {
  get_property $pin arrival_max_rise
}

proc summary {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]
}

set srams [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*" *]
set sram_clocks [get_pins -of_objects $srams -filter "lib_pin_name =~ ?_CLK"]
set sram_clock_names {}
foreach pin $sram_clocks {
  dict set sram_clock_names [get_full_name $pin] 1
}

# insertion delay and skew over each clock's flip-flops, SRAMs apart
set register_clock {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![dict exists $sram_clock_names [get_full_name $pin]]} {
      lappend arrivals [arrival $pin]
      dict set register_clock [get_full_name $pin] $name
    }
  }
  if {[llength $arrivals] == 0} {
    lappend misses "clock $name reaches no flip-flop"
    continue
  }
  lassign [summary $arrivals] least mean most
  set mean_arrival($name) $mean
  puts [format "%s clock %-8s flops %6d insertion %.3f mean %.3f max %.3f skew %.3f" \
    $corner $name [llength $arrivals] $least $mean $most [expr {$most - $least}]]
}

# each SRAM's clock against the flip-flops that launch into it and capture from it
foreach sram $srams {
  set name [get_full_name $sram]
  set own [get_pins -of_objects $sram -filter "lib_pin_name =~ ?_CLK"]
  set sram_arrival [tcl::mathfunc::max {*}[lmap pin $own {arrival $pin}]]
  set outputs [get_pins -of_objects $sram -filter "direction == output"]
  set inputs [get_pins -of_objects $sram -filter "direction == input && lib_pin_name !~ ?_CLK"]
  set neighbours {}
  foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
    set clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "lib_pin_name == CLK"]
    if {[llength $clock_pin]} {
      dict set neighbours [get_full_name $clock_pin] $clock_pin
    }
  }
  foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
    set full [get_full_name $pin]
    if {[dict exists $register_clock $full]} {
      dict set neighbours $full $pin
    }
  }
  if {[dict size $neighbours] == 0} {
    lappend misses "$name has no flip-flop around it"
    continue
  }
  set leads [lmap pin [dict values $neighbours] {expr {[arrival $pin] - $sram_arrival}}]
  lassign [summary $leads] least mean most
  puts [format "%s sram %-44s arrival %.3f flops %4d lead min %.3f mean %.3f" \
    $corner $name $sram_arrival [dict size $neighbours] $least $mean]
  if {$least_lead ne "" && $least < $least_lead} {
    lappend misses [format "%s leads its flip-flops by %.3f ns, under %.2f" $name $least $least_lead]
  }
}

# flip-flops on port paths against their clock's mean arrival
set data_inputs [get_ports -filter "direction == input" {sample_* time_sync event_ready reg_*}]
set data_outputs [get_ports -filter "direction == output" {event_* reg_*}]
foreach {direction pins} [list input [get_fanout -from $data_inputs -endpoints_only -flat] \
                               output [get_fanin -to $data_outputs -startpoints_only -flat]] {
  set offsets {}
  foreach pin $pins {
    set clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "lib_pin_name == CLK"]
    if {[llength $clock_pin] == 0} {
      continue
    }
    set full [get_full_name $clock_pin]
    if {[dict exists $register_clock $full]} {
      set clock [dict get $register_clock $full]
      dict set offsets $full [expr {[arrival $clock_pin] - $mean_arrival($clock)}]
    }
  }
  if {[dict size $offsets] == 0} {
    lappend misses "no flip-flop found on $direction port paths"
    continue
  }
  lassign [summary [dict values $offsets]] least mean most
  puts [format "%s ports %-6s flops %4d against the mean: min %+.3f max %+.3f" \
    $corner $direction [dict size $offsets] $least $most]
}

foreach miss $misses {
  puts "$corner MISS $miss"
}
if {[llength $misses]} {
  puts "CLOCK REPORT FAIL: $corner corner, [llength $misses] misses"
  exit 1
}
if {$least_lead eq ""} {
  puts "CLOCK REPORT PASS: $corner corner, SRAM leads reported without a limit"
} else {
  puts "CLOCK REPORT PASS: $corner corner, every SRAM clock leads its flip-flops by $least_lead ns or more"
}
