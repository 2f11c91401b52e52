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
  default {
    error "no parasitics for $::env(PARASITICS)"
  }
}

# The flow's constraints give the lanes, sorters and matrix 1.5 ns of setup
# uncertainty, so that repair aims at the stage limit. These reports time them
# with sign-off's 0.25 ns, on which the limit is set.
set_clock_uncertainty -setup 0.25 [get_pins -quiet {lane*/CLK lane*/?_CLK u_sorter_*/CLK u_matrix.*/CLK}]

# stage figure, which also gives the endpoints of the lanes, sorters and matrix
set ::env(CHECK_OUT) ${reports}_stage
source $::env(PROJECT_DIR)/scripts/stage_paths.tcl
set stage_ends [concat {*}[dict values $ends]]

# register groups that the RTL may duplicate for fanout; each pattern takes the
# single register and its copies alike
set groups {
  register_bus {u_reg_bridge.cfg_write_*q* u_reg_bridge.cfg_read_*q* u_reg_bridge.cfg_addr_*q* u_reg_bridge.cfg_wdata_*q*}
  slot_index   {u_sample_input.slot_*q*}
  cluster_sum  {u_builder_front.sum_*q* u_builder_back.sum_*q*}
  half_select  {u_builder_front.second_half_*q* u_builder_back.second_half_*q*}
}

set block [ord::get_db_block]

proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]
                || [string match sg13g2_dlygate* $master]}]
}

# loads of a net through buffers and inverters, without scan inputs, and the
# repeaters on the way counted by name stem
proc fanout_tree {net} {
  set loads 0
  set repeaters {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        incr loads
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SCD"} {
        continue
      }
      set inst [$iterm getInst]
      set output ""
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          set output [$other getNet]
        }
      }
      if {[is_repeater $inst] && $output ne ""} {
        set stem [lindex [split [$inst getName] .] end]
        regsub {[0-9_]+$} $stem {} stem
        if {$stem eq ""} {
          set stem synthesis
        }
        dict incr repeaters $stem
        lappend pending $output
      } else {
        incr loads
      }
    }
  }
  return [list $loads $repeaters]
}

proc span {values} {
  set values [lsort -integer $values]
  if {[lindex $values 0] == [lindex $values end]} {
    return [lindex $values 0]
  }
  return "[lindex $values 0] to [lindex $values end]"
}

proc worst_path {arguments} {
  set worst ""
  foreach path [find_timing_paths {*}$arguments -path_delay max -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

set summary [open ${reports}_registers.txt w]
set paths [open ${reports}_registers.rpt w]
puts $summary "stage $::env(STAGE) parasitics $::env(PARASITICS)"
foreach {group patterns} $groups {
  set cells {}
  foreach cell [get_cells $patterns] {
    if {[[$block findInst [get_full_name $cell]] findITerm CLK] ne "NULL"} {
      lappend cells $cell
    }
  }
  if {[llength $cells] == 0} {
    error "no register matches $patterns"
  }

  # loads of every bit, and the repeaters behind the group
  set loads {}
  set repeaters {}
  foreach cell $cells {
    set inst [$block findInst [get_full_name $cell]]
    set q_pin [$inst findITerm Q]
    if {$q_pin eq "NULL" || [$q_pin getNet] eq "NULL"} {
      error "[get_full_name $cell] has no Q net"
    }
    lassign [fanout_tree [$q_pin getNet]] count stems
    lappend loads $count
    dict for {stem number} $stems {
      dict incr repeaters $stem $number
    }
  }
  set repeater_list {}
  set repeater_total 0
  foreach stem [lsort [dict keys $repeaters]] {
    lappend repeater_list "$stem [dict get $repeaters $stem]"
    incr repeater_total [dict get $repeaters $stem]
  }
  puts $summary "group $group registers [llength $cells] loads [span $loads] repeaters $repeater_total ([join $repeater_list {, }])"

  # worst setup path out of the group, out of it into a stage of the lanes,
  # sorters or matrix, and into it
  foreach {label arguments} [list out [list -from $cells] stage [list -from $cells -to $stage_ends] in [list -to $cells]] {
    set path [worst_path $arguments]
    if {$path eq ""} {
      puts $summary "group $group $label none"
      continue
    }
    set slack [get_property $path slack]
    set period [get_property [get_property $path endpoint_clock] period]
    puts $summary [format "group %s %s slack %.3f used %.1f%% from %s to %s" $group $label $slack \
      [expr {100.0 * ($period - $slack) / $period}] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    puts $paths "group $group $label"
    with_output_to_variable text {
      report_checks {*}$arguments -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 3
    }
    puts $paths $text
  }
}
close $paths
close $summary
