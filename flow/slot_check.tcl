# the slot check compares sample_slot with the slot taken at the edge before;
# placed for its loads, it stood far from the slot pins and lengthened the
# sample bus's port paths, so its flag, the slot registers and the gates
# between them are moved to the slot pins, ahead of legalization
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

proc driver_inst {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal]} {
      return [$driver getInst]
    }
  }
  return NULL
}

set flag [$block findInst {u_sample_input.slip_q$_DFF_PP0_}]
if {$flag eq "NULL"} {
  utl::error FLW 930 "No slot check flag u_sample_input.slip_q in the netlist."
}
set cells [list $flag]
set frontier [list $flag]
while {[llength $frontier] > 0} {
  set next {}
  foreach inst $frontier {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm isClocked]} {
        continue
      }
      set driver [driver_inst $iterm]
      if {$driver eq "NULL" || $driver in $cells || ![string match {u_sample_input.*} [$driver getName]]} {
        continue
      }
      lappend cells $driver
      if {![string match {sg13g2_*df*} [[$driver getMaster] getName]]} {
        lappend next $driver
      }
    }
  }
  set frontier $next
}

foreach inst [$block getInsts] {
  if {[string match {u_sample_input.slot_q*} [$inst getName]] && $inst ni $cells} {
    lappend cells $inst
  }
}

# the lowest row under the slot pins
set x 0
set count 0
foreach bit {0 1 2 3} {
  set box [[lindex [[$block findBTerm "sample_slot\[$bit\]"] getBPins] 0] getBBox]
  incr x [expr {([$box xMin] + [$box xMax]) / 2}]
  incr count
}
set x [expr {$x / $count}]
set y ""
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {[$row_box xMin] <= $x && $x <= [$row_box xMax] && ($y eq "" || [$row_box yMin] < $y)} {
    set y [$row_box yMin]
  }
}
foreach inst $cells {
  $inst setLocation $x $y
}
utl::info FLW 931 "Moved the slot check's [llength $cells] cells to ([expr {$x / $microns}], [expr {$y / $microns}]) um."
