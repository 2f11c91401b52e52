source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_start.odb 5_4_eco_start.sdc
source $::env(FLOW_DIR)/parasitics.tcl
source $::env(ECO_PATCH)

set block [ord::get_db_block]
set db [ord::get_db]
set report [open $::env(REPORTS_DIR)/5_4_eco.txt w]
set scan_twin {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the layout"
  }
  return $inst
}

proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc inst_xy {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc output_pin {inst} {
  set pin [$inst findITerm X]
  if {$pin eq "NULL"} {
    set pin [$inst findITerm Y]
  }
  return $pin
}

# start: fill out, every start cell locked where it stands
remove_fillers
set start_status {}
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}
puts $report "start: [dict size $start_status] cells without fill"

global_route -start_incremental

# nets of the patch: new ones by name, the layout's by the pin or port that
# drives them; the read data inputs are taken before any is rewired
set touched {}
set new_nets {}
proc patch_net {ref} {
  global block pin_nets touched
  lassign $ref kind name pin
  switch $kind {
    net {
      set net [$block findNet [escaped $name]]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [escaped $name]]
        dict set ::new_nets [$net getName] 1
      } elseif {![dict exists $::new_nets [$net getName]]} {
        error "eco: new net $name is in the layout already"
      }
    }
    port {
      # after the port's input buffer, as the ports' rule asks
      set net [[$block findBTerm $name] getNet]
      set buffers {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend buffers [$iterm getInst]
        }
      }
      if {[llength $buffers] != 1 || ![regexp {^sg13g2_(buf|dlygate)} [[[lindex $buffers 0] getMaster] getName]]} {
        error "eco: port $name has no single input buffer"
      }
      set net [[output_pin [lindex $buffers 0]] getNet]
    }
    pin {
      set net [[[find_inst $name] findITerm $pin] getNet]
    }
    pin_net {
      set net [dict get $pin_nets "$name/$pin"]
    }
  }
  if {$net eq "NULL"} {
    error "eco: no net for $ref"
  }
  dict set touched [$net getName] $net
  return $net
}

set pin_nets {}
foreach cell $eco_cells {
  foreach {pin ref} [lindex $cell 2] {
    if {[lindex $ref 0] eq "pin_net"} {
      lassign $ref kind name source_pin
      dict set pin_nets "$name/$source_pin" [[[find_inst $name] findITerm $source_pin] getNet]
    }
  }
}

# registers, as scan flip-flops, and the cells of their cones and of the read patch
set new_insts {}
set new_registers {}
foreach cell [concat $eco_registers $eco_cells] {
  lassign $cell name master pins
  if {[dict exists $scan_twin $master]} {
    set master [dict get $scan_twin $master]
    lappend new_registers $name
  }
  if {[$block findInst [escaped $name]] ne "NULL"} {
    error "eco: $name is in the layout already"
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] [escaped $name]]
  foreach {pin ref} $pins {
    [$inst findITerm $pin] connect [patch_net $ref]
  }
  dict set new_insts $name $inst
}
foreach rewire $eco_rewire {
  lassign $rewire name pin ref
  set iterm [[find_inst $name] findITerm $pin]
  dict set touched [[$iterm getNet] getName] [$iterm getNet]
  $iterm disconnect
  $iterm connect [patch_net $ref]
}
puts $report "patch: [llength $new_registers] registers, [expr {[dict size $new_insts] - [llength $new_registers]}] cells, [llength $eco_rewire] register inputs rewired"

# first places: each new cell at the weighted mean of the cells that share
# its nets, repeated until the cones have settled; detailed placement
# legalizes. On a net of the layout only its driver counts, since such nets
# (the register bus) reach far across the die.
proc neighbours {inst} {
  global new_nets
  set result {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} {
        continue
      }
      if {[dict exists $new_nets [$net getName]] || [$other isOutputSignal]} {
        lappend result [$other getInst]
      }
    }
  }
  return $result
}

# Registers need gaps of 16.8 um, which lie about one in 1,000 um2 round the
# register bridge, so legalizing them one by one scatters them over 300 um
# and stretches the counter's carry chain. Each unit's new registers are put
# into the free gaps round one centre instead, chosen near their first places
# where enough wide gaps lie close together; the cone cells follow them, and
# detailed placement legalizes the rest with every start cell locked.
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}

proc row_gaps {} {
  # free stretches of every row, as {x1 x2 y}
  set block [ord::get_db_block]
  set taken {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    set box [$inst getBBox]
    dict lappend taken [list [$box yMin] [$box yMax]] [list [$box xMin] [$box xMax]]
  }
  set blocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set gaps {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y1 [$box yMin]
    set y2 [$box yMax]
    set spans {}
    foreach key [dict keys $taken] {
      lassign $key ty1 ty2
      if {$ty1 < $y2 && $ty2 > $y1} {
        lappend spans {*}[dict get $taken $key]
      }
    }
    foreach b $blocks {
      lassign $b bx1 by1 bx2 by2
      if {$by1 < $y2 && $by2 > $y1} {
        lappend spans [list $bx1 $bx2]
      }
    }
    set orient [$row getOrient]
    set x [$box xMin]
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span sx1 sx2
      if {$sx1 > $x} {
        lappend gaps [list $x $sx1 $y1 $orient]
      }
      set x [expr {max($x, $sx2)}]
    }
    if {$x < [$box xMax]} {
      lappend gaps [list $x [$box xMax] $y1 $orient]
    }
  }
  return $gaps
}

proc slots_of {gaps width} {
  # places for cells of one width, packed from the left of each gap
  set slots {}
  foreach gap $gaps {
    lassign $gap x1 x2 y orient
    for {set x $x1} {$x + $width <= $x2} {set x [expr {$x + $width}]} {
      lappend slots [list $x $y $orient]
    }
  }
  return $slots
}

proc nearest_slots {slots x y count} {
  set ranked {}
  foreach slot $slots {
    lappend ranked [list [expr {abs([lindex $slot 0] - $x) + abs([lindex $slot 1] - $y)}] {*}$slot]
  }
  lrange [lsort -integer -index 0 $ranked] 0 [expr {$count - 1}]
}

proc place_by_neighbours {rounds} {
  global new_insts
  set places {}
  dict for {name inst} $new_insts {
    if {[$inst getPlacementStatus] ne "NONE"} {
      dict set places $name [inst_xy $inst]
    }
  }
  for {set round 0} {$round < $rounds} {incr round} {
    dict for {name inst} $new_insts {
      if {[$inst getPlacementStatus] eq "LOCKED"} {
        continue
      }
      set x 0
      set y 0
      set weight 0
      foreach other [neighbours $inst] {
        set other_name [string map {\\ {}} [$other getName]]
        if {[dict exists $new_insts $other_name]} {
          if {![dict exists $places $other_name]} {
            continue
          }
          lassign [dict get $places $other_name] ox oy
          set w 1
        } else {
          lassign [inst_xy $other] ox oy
          set w 2
        }
        set x [expr {$x + $w * $ox}]
        set y [expr {$y + $w * $oy}]
        incr weight $w
      }
      if {$weight} {
        dict set places $name [list [expr {$x / $weight}] [expr {$y / $weight}]]
      }
    }
  }
  dict for {name inst} $new_insts {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      continue
    }
    if {![dict exists $places $name]} {
      error "eco: $name shares no net with a placed cell"
    }
    lassign [dict get $places $name] x y
    set box [$inst getBBox]
    $inst setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
    $inst setPlacementStatus PLACED
  }
}

place_by_neighbours 30
dict for {name inst} $new_insts {
  lassign [inst_xy $inst] x y
  puts $report "first place: $name [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
}

set units {}
foreach name $new_registers {
  dict lappend units [lindex [split $name .] 0] $name
}
set gaps [row_gaps]
dict for {unit names} $units {
  set width [[[dict get $new_insts [lindex $names 0]] getMaster] getWidth]
  set cx 0
  set cy 0
  foreach name $names {
    lassign [inst_xy [dict get $new_insts $name]] x y
    set cx [expr {$cx + $x / [llength $names]}]
    set cy [expr {$cy + $y / [llength $names]}]
  }
  set window {}
  foreach gap $gaps {
    lassign $gap x1 x2 y orient
    if {$x2 - $x1 >= $width && abs($y - $cy) < 400000 && $x2 > $cx - 400000 && $x1 < $cx + 400000} {
      lappend window $gap
    }
  }
  set slots [slots_of $window $width]
  if {[llength $slots] < [llength $names]} {
    error "eco: no room for the new registers of $unit"
  }

  # the centre that costs least: its registers' distances to it, and the
  # whole group's distance from the first places
  set best ""
  for {set dx -300000} {$dx <= 300000} {incr dx 40000} {
    for {set dy -300000} {$dy <= 300000} {incr dy 40000} {
      set x [expr {$cx + $dx}]
      set y [expr {$cy + $dy}]
      set cost [expr {[llength $names] * (abs($dx) + abs($dy))}]
      foreach slot [nearest_slots $slots $x $y [llength $names]] {
        set cost [expr {$cost + [lindex $slot 0]}]
      }
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $x $y]
      }
    }
  }
  lassign $best cost x y
  set chosen [nearest_slots $slots $x $y [llength $names]]

  # bits in order along the slots, sorted by row and then by x, so that the
  # carry chain runs between neighbours
  set chosen [lsort -integer -index 2 [lsort -integer -index 1 $chosen]]
  set ordered [lsort -dictionary $names]
  foreach name $ordered slot $chosen {
    set inst [dict get $new_insts $name]
    $inst setOrient [lindex $slot 3]
    $inst setLocation [lindex $slot 1] [lindex $slot 2]
    $inst setPlacementStatus LOCKED
  }
  puts $report "placement: [llength $names] registers of $unit round ([expr {$x / 1000.0}], [expr {$y / 1000.0}]), [expr {abs($x - $cx) / 1000.0 + abs($y - $cy) / 1000.0}] um from their first places"
}
place_by_neighbours 30
detailed_placement
foreach name $new_registers {
  [dict get $new_insts $name] setPlacementStatus PLACED
}
set spread 0
foreach name $new_registers {
  set inst [dict get $new_insts $name]
  foreach other [neighbours $inst] {
    set spread [expr {max($spread, [distance [inst_xy $inst] [inst_xy $other]])}]
  }
}
puts $report "placement: longest register connection of the patch [expr {$spread / 1000.0}] um"

# clock, reset and scan enable from the existing trees: a group of new
# registers joins the net of the nearest register that shares its tree while
# that net has room for the group under the kit's fanout limit of eight;
# otherwise the net's driver is copied beside the group, on the net above it
set max_loads 8

proc tree_net {net} {
  global max_loads
  if {[loads $net] < $max_loads} {
    return $net
  }
  copy_driver $net
}

# A clock tree net at the same level of the same clock, nearest to a point,
# with room for a load: the copy of a leaf buffer hangs there, at the
# latency of its siblings, rather than one level down. Other trees (reset,
# scan enable) and full levels go up instead.
proc tree_sibling {net point room} {
  global block max_loads
  if {![regexp {^clknet_(\d+)_\d+_+(?:f_|0_)?(.*)$} [$net getName] -> level clock]} {
    return ""
  }
  set best ""
  set best_distance 1e18
  foreach other [$block getNets] {
    if {![regexp {^clknet_(\d+)_\d+_+(?:f_|0_)?(.*)$} [$other getName] -> other_level other_clock]} {
      continue
    }
    if {$other_level != $level || $other_clock ne $clock || [loads $other] + $room > $max_loads} {
      continue
    }
    set source [driver $other]
    if {$source eq "NULL"} {
      continue
    }
    set d [distance $point [inst_xy [$source getInst]]]
    if {$d < $best_distance} {
      set best $other
      set best_distance $d
    }
  }
  return $best
}

proc copy_driver {net {above ""}} {
  global block max_loads
  set name [$net getName]
  set source [driver $net]
  if {$source eq "NULL"} {
    error "eco: tree net $name has no driver"
  }
  set original [$source getInst]
  set master [[$original getMaster] getName]
  if {![regexp {^sg13g2_(buf|inv)_[0-9]+$} $master]} {
    error "eco: tree net $name is driven by a $master, which is not copied"
  }
  if {$above eq ""} {
    set above [[$original findITerm A] getNet]
    if {[loads $above] >= $max_loads} {
      set above [tree_sibling $above [inst_xy $original] 1]
      if {$above eq ""} {
        set above [tree_net [[$original findITerm A] getNet]]
      }
    }
  }
  set clone_name "[$original getName]_eco"
  set suffix 0
  while {[$block findInst $clone_name] ne "NULL"} {
    set clone_name "[$original getName]_eco[incr suffix]"
  }
  set clone [odb::dbInst_create $block [$original getMaster] $clone_name]
  set output [odb::dbNet_create $block "${clone_name}_net"]
  $output setSigType [$net getSigType]
  [$clone findITerm A] connect $above
  [$clone findITerm [[$source getMTerm] getName]] connect $output
  lassign [inst_xy $original] x y
  $clone setLocation $x $y
  $clone setPlacementStatus PLACED
  dict set ::tree_clones $clone_name $clone
  dict set ::touched [$above getName] $above
  dict set ::touched [$output getName] $output
  return $output
}

proc nearest {inst names} {
  nearest_to [inst_xy $inst] $names
}

proc nearest_to {here names} {
  set best ""
  set best_distance 1e18
  foreach name $names {
    set other [[ord::get_db_block] findInst $name]
    if {$other eq "NULL"} {
      continue
    }
    set d [distance $here [inst_xy $other]]
    if {$d < $best_distance} {
      set best $other
      set best_distance $d
    }
  }
  if {$best eq ""} {
    error "eco: no reference register in the layout near $here"
  }
  return $best
}

# The new registers of a unit are taken eight at a time, in the order of
# their rows, and each such group joins one net: the nearest reference
# register's, or a copy of that net's driver.
proc group_centre {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [inst_xy $inst] ix iy
    set x [expr {$x + $ix / [llength $insts]}]
    set y [expr {$y + $iy / [llength $insts]}]
  }
  list $x $y
}

proc join_tree {insts pin reference} {
  global max_loads
  set net [[$reference findITerm $pin] getNet]
  if {[loads $net] + [llength $insts] > $max_loads} {
    set net [copy_driver $net]
  }
  foreach inst $insts {
    [$inst findITerm $pin] connect $net
  }
  dict set ::touched [$net getName] $net
}

set tree_clones {}
dict for {unit names} $units {
  set insts {}
  foreach name $names {
    lappend insts [dict get $new_insts $name]
  }
  set insts [lsort -command {apply {{a b} {
    lassign [inst_xy $a] ax ay
    lassign [inst_xy $b] bx by
    expr {$ay != $by ? ($ay < $by ? -1 : 1) : ($ax < $bx ? -1 : ($ax > $bx ? 1 : 0))}
  }}} $insts]
  set groups {}
  for {set first 0} {$first < [llength $insts]} {incr first $max_loads} {
    lappend groups [lrange $insts $first [expr {$first + $max_loads - 1}]]
  }

  # clock: where the groups need copies of a leaf buffer, all hang on one
  # net of the leaf buffers' level, so that the new registers share a latency
  set centre [group_centre $insts]
  set name [string map {\\ {}} [[lindex $insts 0] getName]]
  set leaf [[[nearest_to $centre [dict get $eco_tree_references(CLK) $name]] findITerm CLK] getNet]
  if {[llength $groups] == 1 && [loads $leaf] + [llength $insts] <= $max_loads} {
    set parent ""
  } else {
    set parent [[[[driver $leaf] getInst] findITerm A] getNet]
    if {[loads $parent] + [llength $groups] > $max_loads} {
      set parent [tree_sibling $parent $centre [llength $groups]]
      if {$parent eq ""} {
        error "eco: no clock net of the leaf buffers' level has room for [llength $groups] copies"
      }
    }
  }
  foreach group $groups {
    if {$parent eq ""} {
      set net $leaf
    } else {
      set net [copy_driver $leaf $parent]
    }
    foreach inst $group {
      [$inst findITerm CLK] connect $net
    }
    dict set touched [$net getName] $net
  }

  foreach group $groups {
    set centre [group_centre $group]
    set name [string map {\\ {}} [[lindex $group 0] getName]]
    foreach {pin references} [list RESET_B $eco_tree_references(RESET_B) SCE $eco_tree_references(CLK)] {
      set reference [nearest_to $centre [dict get $references $name]]
      join_tree $group $pin $reference
    }
  }
}
dict for {name clone} $tree_clones {
  set x 0
  set y 0
  set count 0
  foreach iterm [[[output_pin $clone] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [inst_xy [$iterm getInst]] ox oy
      set x [expr {$x + $ox}]
      set y [expr {$y + $oy}]
      incr count
    }
  }
  $clone setLocation [expr {$x / $count}] [expr {$y / $count}]
  puts $report "tree: $name on [[[$clone findITerm A] getNet] getName], [expr {$count}] loads"
}

# scan: each new register goes into the core_clk chain that passes nearest,
# so that its scan wire stays short, with eight at most in any one chain. A
# chain that had to reach a far register put 0.23 pF on a counter bit's
# output and cost its carry path 0.5 ns. The new register takes the chain at
# a register's output. Where buffers lead from there to the next
# register and serve the chain alone, they follow the new register;
# otherwise the next register's SCD moves to the new register's output.
proc chain_link {net} {
  # the pins that carry the chain on from this net: the first one on the
  # net, the SCD or scan output where it ends, whether the buffers between
  # serve the chain alone, and whether it ends at the scan output
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
      return [list $iterm $iterm 1 0]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
      return [list $bterm $bterm 1 1]
    }
  }
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      set next [[output_pin [$iterm getInst]] getNet]
      set found [chain_link $next]
      if {[lindex $found 0] ne ""} {
        set alone [expr {[lindex $found 2] && [loads $next] == 1}]
        return [list $iterm [lindex $found 1] $alone [lindex $found 3]]
      }
    }
  }
  return [list "" "" 0 0]
}

proc chain_first {net} {
  while {1} {
    lassign [chain_link $net] first end alone port
    if {$end eq "" || $port} {
      error "eco: chain input [$net getName] reaches no register"
    }
    return [$end getInst]
  }
}

set chain_of {}
set chain_length {}
set chain_insts {}
for {set chain 1} {$chain < 20} {incr chain} {
  set inst [chain_first [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  set length 0
  while {1} {
    incr length
    dict set chain_of [$inst getName] $chain
    lappend chain_insts $inst
    lassign [chain_link [[$inst findITerm Q] getNet]] first end alone port
    if {$end eq ""} {
      error "eco: chain $chain breaks after [$inst getName]"
    }
    if {$port} {
      break
    }
    set inst [$end getInst]
  }
  dict set chain_length $chain $length
}
set longest [tcl::mathfunc::max {*}[dict values $chain_length]]
puts $report "scan: chains 1 to 19 traced, [tcl::mathfunc::min {*}[dict values $chain_length]] to $longest flops"

set added_to {}
foreach name $new_registers {
  set inst [dict get $new_insts $name]
  set here [inst_xy $inst]
  set best ""
  set best_distance 1e18
  foreach other $chain_insts {
    set chain [dict get $chain_of [$other getName]]
    set length [expr {[dict get $chain_length $chain] + ([dict exists $added_to $chain] ? [dict get $added_to $chain] : 0)}]
    if {$length >= $longest + $max_loads} {
      continue
    }
    set q_net [[$other findITerm Q] getNet]
    if {[loads $q_net] >= $max_loads} {
      continue
    }
    lassign [chain_link $q_net] first end alone port
    if {$port} {
      continue
    }
    set d [distance $here [inst_xy $other]]
    if {$d < $best_distance} {
      set best $other
      set best_distance $d
    }
  }
  if {$best eq ""} {
    error "eco: no chain has room for $name"
  }
  set chain [dict get $chain_of [$best getName]]
  dict incr added_to $chain
  set q_net [[$best findITerm Q] getNet]
  lassign [chain_link $q_net] first end alone
  set moved [expr {$alone ? $first : $end}]
  set old_net [$moved getNet]
  $moved disconnect
  $moved connect [[$inst findITerm Q] getNet]
  [$inst findITerm SCD] connect $q_net
  dict set chain_of [$inst getName] $chain
  dict set touched [$q_net getName] $q_net
  dict set touched [$old_net getName] $old_net
  lappend chain_insts $inst
  puts $report "scan: $name into chain $chain after [$best getName], [expr {$best_distance / 1000.0}] um"
}
dict for {chain count} $added_to {
  puts $report "scan: chain $chain [dict get $chain_length $chain] + $count flops"
}

# repair: only the patch's nets and cells may change
set free_nets {}
dict for {name net} $touched {
  dict set free_nets $name 1
}
dict for {name inst} $new_insts {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set free_nets [[$iterm getNet] getName] 1
    }
  }
}
set held 0
foreach net [$block getNets] {
  if {![dict exists $free_nets [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
    $net setDoNotTouch 1
    incr held
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
puts $report "repair: [dict size $free_nets] nets free, $held held"

detailed_placement
estimate_parasitics -placement
repair_design
repair_timing -setup_margin 0.2 -hold_margin 0.1
detailed_placement
check_placement -verbose

# routing of the patch's nets alone
proc route_patch {} {
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
  if {[check_antennas]} {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
  }
}
route_patch

# The counter's carry path runs through 28 cells in gaps that the start
# layout left, and the placement's wire estimate read it 0.1 to 0.3 ns
# better than the routed wires. Up to two rounds of repair on the extracted
# wires take it up in size, with the same cells free as before.
proc worst_slack {kind} {
  with_output_to_variable text {report_worst_slack -$kind -digits 3}
  regexp {(-?[0-9.]+)\s*$} [string trim $text] -> value
  return $value
}

for {set round 1} {$round <= 2} {incr round} {
  read_extracted_parasitics $::env(RESULTS_DIR)/5_4_eco
  set setup [worst_slack max]
  set hold [worst_slack min]
  puts $report "routed, round $round: setup $setup ns, hold $hold ns"
  if {$setup >= 0.15 && $hold >= 0.1} {
    break
  }
  global_route -start_incremental
  repair_timing -setup_margin 0.2 -hold_margin 0.1
  detailed_placement
  route_patch
}

# start cells back to their own status, then fill
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name]} {
    $inst setPlacementStatus [dict get $start_status $name]
    $inst setDoNotTouch 0
  }
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
filler_placement $::env(FILL_CELLS)
check_placement

read_extracted_parasitics $::env(RESULTS_DIR)/5_4_eco
with_output_to_variable setup {report_worst_slack -max -digits 3}
with_output_to_variable hold {report_worst_slack -min -digits 3}
puts $report "routed: [string trim $setup], [string trim $hold]"
close $report

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
