foreach lef $::env(READBACK_LEFS) {
  read_lef $lef
}
foreach lib $::env(READBACK_LIBS) {
  read_liberty $lib
}

# the block as the top sees it: flat from the extracted netlist, or one
# instance of its timing model
set view $::env(READBACK_VIEW)
if {$view eq "flat"} {
  read_verilog $::env(READBACK_NETLIST)
  link_design brander_sem
} elseif {$view eq "model"} {
  set model_pins [get_lib_pins */brander_sem/*]
  set widths {}
  foreach pin $model_pins {
    set name [get_name $pin]
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} {
      set width [expr {[dict exists $widths $bus] ? [dict get $widths $bus] : 0}]
      dict set widths $bus [expr {max($bit + 1, $width)}]
    } elseif {![dict exists $widths $name]} {
      dict set widths $name 0
    }
  }
  set wrapper [open $::env(READBACK_OUT)_top.v w]
  puts $wrapper "module views_top ([join [dict keys $widths] {, }]);"
  foreach pin $model_pins {
    set name [get_name $pin]
    regsub {\[[0-9]+\]$} $name {} bus
    if {[dict exists $widths $bus] && ![info exists declared($bus)]} {
      set declared($bus) 1
      set direction [get_property $pin direction]
      set width [dict get $widths $bus]
      puts $wrapper "  $direction [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]$bus;"
    }
  }
  puts $wrapper "  brander_sem u_block ([join [lmap bus [dict keys $widths] {string cat ".$bus" "($bus)"}] {, }]);"
  puts $wrapper "endmodule"
  close $wrapper
  read_verilog $::env(READBACK_OUT)_top.v
  link_design views_top
} else {
  error "unknown view $view"
}

# functional mode as sign-off times it, without uncertainty, so that the
# figures are the block's own
create_clock -name core_clk -period 8.0 [get_ports core_clk]
create_clock -name cfg_clk -period 50.0 [get_ports cfg_clk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads of sign-off's port entries
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

if {$view eq "flat"} {
  read_spef $::env(READBACK_SPEF)
}

set inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ni {core_clk cfg_clk}} {
    lappend inputs [get_name $port]
  }
}
set outputs [lmap port [all_outputs] {get_name $port}]

# Each port is measured against one clock at a time, with its delay at 0
# on that clock, so that every check is a same-clock one: setup is the
# period less the slack, hold the negative hold slack, and clock to output
# the period less the setup slack, or the hold slack, at the port.
proc worst_slack {args} {
  set worst ""
  foreach end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc figure {figures port clock check value} {
  if {$value ne ""} {
    puts $figures [format "%s,%s,%s,%.4f" $port $clock $check $value]
  }
}

set figures [open $::env(READBACK_OUT).csv w]
puts $figures "port,clock,check,ns"
foreach clock {core_clk cfg_clk} {
  set period [get_property [get_clocks $clock] period]
  set_input_delay 0.0 -clock $clock [get_ports $inputs]
  set_output_delay 0.0 -clock $clock [get_ports $outputs]

  foreach port $inputs {
    set setup [worst_slack -from [get_ports $port] -to [get_clocks $clock] -path_delay max]
    figure $figures $port $clock setup [expr {$setup eq "" ? "" : $period - $setup}]
    set hold [worst_slack -from [get_ports $port] -to [get_clocks $clock] -path_delay min]
    figure $figures $port $clock hold [expr {$hold eq "" ? "" : -$hold}]
  }

  foreach port $outputs {
    set late [worst_slack -from [get_clocks $clock] -to [get_ports $port] -path_delay max]
    figure $figures $port $clock output_max [expr {$late eq "" ? "" : $period - $late}]
    set early [worst_slack -from [get_clocks $clock] -to [get_ports $port] -path_delay min]
    figure $figures $port $clock output_min $early
  }
  unset_input_delay -clock $clock [get_ports $inputs]
  unset_output_delay -clock $clock [get_ports $outputs]
}
close $figures
puts "readback $view [file tail $::env(READBACK_OUT).csv]"
