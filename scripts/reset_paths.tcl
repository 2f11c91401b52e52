source [file join [file dirname [file normalize [info script]]] load_layout.tcl]

# paths from the clocked reset to cal_ram's pins, first as sign-off times
# them, then through the clear pins, which sign-off leaves untimed
set start [get_pins u_core_reset_clocked.second_q*/Q]
set macro u_calibrator.u_cal_ram.u_macro

foreach arcs {0 1} {
  set sta_preset_clear_arcs_enabled $arcs
  foreach pin {A_MEN A_WEN A_ADDR*} {
    puts "clear arcs $arcs: $pin"
    report_checks -path_delay max -from $start -through [get_pins $macro/$pin] -format end
  }
}
