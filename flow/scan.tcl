# scan flip-flop of each plain one
set ::scan_twin {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set ::scan_chains 20

proc port_net {name} {
  [[ord::get_db_block] findBTerm $name] getNet
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_buffer {inst} {
  string match {sg13g2_buf_*} [[$inst getMaster] getName]
}

# the clock port that a register's clock pin comes from, through buffers,
# inverters and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

# every plain flip-flop becomes its scan twin, with SCE on scan_en; it runs
# before the power grid, after which the kit's scan swap is known to fail
proc scan_replace {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [port_net scan_en]
  set flops {}
  foreach inst [$block getInsts] {
    if {[dict exists $::scan_twin [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  foreach inst $flops {
    set name [$inst getName]
    set master [$db findMaster [dict get $::scan_twin [[$inst getMaster] getName]]]
    set twin [odb::dbInst_create $block $master "${name}_scan"]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        [$twin findITerm [[$iterm getMTerm] getName]] connect $net
      }
    }
    [$twin findITerm SCE] connect $scan_enable
    odb::dbInst_destroy $inst
    $twin rename $name
  }
  utl::info FLW 901 "Swapped [llength $flops] flip-flops for scan flip-flops."
}

# the net that feeds a chain's first SCD, past the input's buffers
proc chain_head {chain} {
  set net [port_net "scan_in\[$chain\]"]
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} {
      return $net
    }
    set net [[[[lindex $loads 0] getInst] findITerm X] getNet]
  }
}

# the pin that reads a chain's last Q, ahead of the output's buffers
proc chain_tail {chain} {
  set bterm [[ord::get_db_block] findBTerm "scan_out\[$chain\]"]
  set tail $bterm
  set net [$bterm getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      return $tail
    }

    # a buffer that also drives other loads stays on its net, since moving
    # its input would move those loads onto the chain
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 1} {
      return $tail
    }
    set tail [[$driver getInst] findITerm A]
    set net [$tail getNet]
  }
}

proc move_pin {pin net} {
  set old [$pin getNet]
  $pin disconnect
  $pin connect $net
  if {$old eq "NULL" || $old eq $net || [llength [$old getBTerms]] != 0} {
    return
  }
  set readers 0
  foreach iterm [$old getITerms] {
    if {[$iterm isInputSignal]} {
      incr readers
    }
  }

  # a tie cell left without loads goes with its net
  if {$readers == 0} {
    set driver [net_driver $old]
    if {$driver ne "NULL" && [string match {sg13g2_tie*} [[[$driver getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$driver getInst]
    }
    odb::dbNet_destroy $old
    return
  }

  # a net that keeps a scan output's name once the port has left it would
  # read as a second driver of that port in the written netlist
  if {[[ord::get_db_block] findBTerm [$old getName]] ne "NULL"} {
    $old rename "[string map {[ _ ] {}} [$old getName]]_link"
  }
}

# serpentine order: the lower half of a group east along x, the upper half
# back west, so that both ends of a chain lie by its pins on the west edge
proc serpentine {flops} {
  set by_y [lsort -real -index 2 $flops]
  set half [expr {[llength $by_y] / 2}]
  set lower [lsort -real -index 1 [lrange $by_y 0 [expr {$half - 1}]]]
  set upper [lsort -real -decreasing -index 1 [lrange $by_y $half end]]
  concat $lower $upper
}

# chain 0 holds the cfg_clk registers, chains 1 to 19 the core_clk registers
# in bands of equal count from south to north; before placement the order is
# by name, after it by place
proc scan_stitch {} {
  set block [ord::get_db_block]
  set cfg {}
  set core {}
  foreach inst [$block getInsts] {
    set scan_data [$inst findITerm SCD]
    if {$scan_data eq "NULL"} {
      continue
    }
    if {[$inst isPlaced]} {
      lassign [$inst getLocation] x y
    } else {
      set x 0
      set y 0
    }
    set entry [list $inst $x $y [$inst getName]]
    switch [clock_port [$inst findITerm CLK]] {
      cfg_clk {lappend cfg $entry}
      core_clk {lappend core $entry}
      default {error "[$inst getName]: clock comes from no clock port"}
    }
  }

  set groups [list [serpentine [lsort -index 3 $cfg]]]
  set core [lsort -real -index 2 [lsort -index 3 $core]]
  set count [expr {$::scan_chains - 1}]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * [llength $core] / $count}]
    set last [expr {($chain + 1) * [llength $core] / $count - 1}]
    lappend groups [serpentine [lrange $core $first $last]]
  }

  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    set heads($chain) [chain_head $chain]
    set tails($chain) [chain_tail $chain]
  }
  foreach group $groups {
    foreach entry $group {
      [[lindex $entry 0] findITerm SCD] disconnect
    }
  }

  set chain 0
  foreach group $groups {
    # a chain never ends on the first stage of a synchronizer
    set last [lindex $group end 3]
    if {[string match {*stage1_q*} $last] && [llength $group] > 1} {
      set group [lreplace $group end-1 end [lindex $group end] [lindex $group end-1]]
    }
    set net $heads($chain)
    foreach entry $group {
      set inst [lindex $entry 0]
      [$inst findITerm SCD] connect $net
      set output [$inst findITerm Q]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $output connect $net
      }
    }
    move_pin $tails($chain) $net
    incr chain
  }
  utl::info FLW 902 "Stitched [llength $cfg] cfg_clk and [llength $core] core_clk flip-flops into $::scan_chains chains."
}
