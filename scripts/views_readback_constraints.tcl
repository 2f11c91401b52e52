foreach lef $::env(READBACK_LEFS) {
  read_lef $lef
}
foreach lib $::env(READBACK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(READBACK_NETLIST)
link_design brander_sem

# The hand-off SDC is read as the top would read it, and the project's own
# in the functional mode behind the built tree, as sign-off reads it. The
# SPEF is read before the constraints, which pick registers by their clock
# arrivals, and again after them, because a port load set after the
# parasitics is timed wrongly until they are read anew.
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_spef $::env(READBACK_SPEF)
read_sdc $::env(READBACK_SDC)
read_spef $::env(READBACK_SPEF)

proc worst {args} {
  set worst ""
  foreach end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set figures [open $::env(READBACK_OUT).csv w]
puts $figures "scope,check,slack"
foreach clock [all_clocks] {
  set name [get_name $clock]
  puts $figures "clock $name,period,[get_property $clock period]"
  foreach {check delay} {setup max hold min} {
    puts $figures "clock $name,$check,[worst -to $clock -path_delay $delay]"
    foreach other [all_clocks] {
      if {$other ne $clock} {
        puts $figures "from [get_name $other] to $name,$check,[worst -from $other -to $clock -path_delay $delay]"
      }
    }
  }
}
foreach port [all_inputs] {
  foreach {check delay} {setup max hold min} {
    puts $figures "[get_name $port],$check,[worst -from $port -path_delay $delay]"
  }
}
foreach port [all_outputs] {
  foreach {check delay} {setup max hold min} {
    puts $figures "[get_name $port],$check,[worst -to $port -path_delay $delay]"
  }
}
close $figures
puts "readback constraints [file tail $::env(READBACK_SDC)]"
