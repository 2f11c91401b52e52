# sign-off names the mode; the flow reads this file with none, which keeps
# the functional clocks and leaves scan_en and scan_mode free, so that shift
# paths get their hold repair
if {[info exists ::SIGNOFF_MODE]} {
  set sdc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
} else {
  set sdc_mode flow
}
if {$sdc_mode ni {func shift flow}} {
  error "unknown mode $sdc_mode"
}

# core_clk
if {$sdc_mode eq "shift"} {
  set core_period 50.0
} else {
  set core_period 8.0
}
create_clock -name core_clk -period $core_period [get_ports core_clk]

# cfg_clk
set cfg_period 50.0
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]

# margins
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set srams [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*" *]
set sram_clocks [get_pins -of_objects $srams -filter "lib_pin_name =~ ?_CLK"]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
} else {
  # the tree will clock the SRAMs about 1.0 ns ahead of the registers round
  # them, for the read stage and the hold of their inputs; until it is built
  # the ideal clocks carry that lead
  set_clock_latency -1.0 $sram_clocks
}

# test mode
if {$sdc_mode eq "func"} {
  # functional mode never shifts the chains
  set_case_analysis 0 [get_ports scan_en]
  # functional mode releases the resets through their synchronizers
  set_case_analysis 0 [get_ports scan_mode]
} elseif {$sdc_mode eq "shift"} {
  # shift mode holds the chains in shift, so the scan inputs of every flop are timed
  set_case_analysis 1 [get_ports scan_en]
  # shift mode holds the resets released through the synchronizer bypass
  set_case_analysis 1 [get_ports scan_mode]
}

# design rules
# a data slew of 1.0 ns at the slow corner suits the 8 ns period; the
# library's own limit of 2.5 ns lets a size-1 cell drive hundreds of fF
set_max_transition 1.0 [current_design]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# port budgets count from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# sample bus and time sync
set south_inputs [get_ports {sample_data[*] sample_slot[*] time_sync}]
set_input_delay {*}$core_outside -max 3.6 $south_inputs
set_input_delay {*}$core_outside -min 0.0 $south_inputs

# event stream
set_input_delay {*}$core_outside -max 4.0 [get_ports event_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports event_ready]
set_output_delay {*}$core_outside -max 4.0 [get_ports {event_data[*] event_valid}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {event_data[*] event_valid}]

# register port
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$cfg_outside -max 20.0 $reg_inputs
set_input_delay {*}$cfg_outside -min 0.0 $reg_inputs
set_output_delay {*}$cfg_outside -max 20.0 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$cfg_outside -min 0.0 [get_ports {reg_ack reg_rdata[*]}]

# scan ports, with a fifth of the period outside each way; chain 0 runs on
# cfg_clk and scan_mode holds still through every test
set_input_delay {*}$core_outside -max [expr {0.2 * $core_period}] [get_ports scan_en]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_en]
set_input_delay {*}$core_outside 0.0 [get_ports scan_mode]
set_input_delay {*}$cfg_outside -max [expr {0.2 * $cfg_period}] [get_ports {scan_in[0]}]
set_input_delay {*}$cfg_outside -min 0.0 [get_ports {scan_in[0]}]
set_output_delay {*}$cfg_outside -max [expr {0.2 * $cfg_period}] [get_ports {scan_out[0]}]
set_output_delay {*}$cfg_outside -min 0.0 [get_ports {scan_out[0]}]
set core_scan_in {}
set core_scan_out {}
for {set chain 1} {$chain < 20} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max [expr {0.2 * $core_period}] [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0.0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max [expr {0.2 * $core_period}] [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0.0 [get_ports $core_scan_out]

if {$sdc_mode eq "flow"} {
  # no stage that ends in a lane, sorter or matrix may use more than 85% of
  # the period after routing, which is 1.2 ns of slack beside the 0.25 ns
  # uncertainty; the flow asks 0.05 ns more, what its extraction still
  # reads short of sign-off's
  set_clock_uncertainty -setup 1.5 [get_pins -quiet {lane*/CLK lane*/?_CLK u_sorter_*/CLK u_matrix.*/CLK}]
  # scan_mode is set before a test starts and holds still through it, so its
  # paths through the reset bypass get two periods in the flow
  set_multicycle_path 2 -setup -from [get_ports scan_mode]
  # same static scan_mode: hold stays at the launching edge
  set_multicycle_path 1 -hold -from [get_ports scan_mode]
}

# resets
set_input_delay {*}$core_outside 0.0 [get_ports core_rst_n]
set_input_delay {*}$cfg_outside 0.0 [get_ports cfg_rst_n]
# reset assertion is asynchronous and release passes a two-flop synchronizer,
# so only the delay to the synchronizers and clear pins is bounded
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}]
# no hold relation exists between an asynchronous reset pin and any clock
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]

# crossings between cfg_clk and core_clk
# request and acknowledge pass two-flop synchronizers, and the captured
# address, data and read data are held stable until the synchronized strobe
# qualifies them, so the data path is bounded to one core period and not timed
# against either clock
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# same crossing, core to cfg: synchronized acknowledge and held read data
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
# a bounded crossing has no hold relation between the two clocks
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# a bounded crossing has no hold relation between the two clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
