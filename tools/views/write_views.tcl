foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_LAYOUT)
read_spef $::env(VIEW_SPEF)

# every layer that the block uses is blocked over its whole area, which leaves TopMetal2 to the top
write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT).lef

# Each blocked layer is written again as the die less a window of the
# layer's spacing round every pin shape on it, because the abstract blocks
# the pins too and the top's router could reach none of them.
proc cut_out {rects hole} {
  lassign $hole hole_x1 hole_y1 hole_x2 hole_y2
  set kept {}
  foreach rect $rects {
    lassign $rect x1 y1 x2 y2
    if {$hole_x1 >= $x2 || $hole_x2 <= $x1 || $hole_y1 >= $y2 || $hole_y2 <= $y1} {
      lappend kept $rect
      continue
    }
    if {$hole_y1 > $y1} {
      lappend kept [list $x1 $y1 $x2 $hole_y1]
    }
    if {$hole_y2 < $y2} {
      lappend kept [list $x1 $hole_y2 $x2 $y2]
    }
    set low [expr {max($y1, $hole_y1)}]
    set high [expr {min($y2, $hole_y2)}]
    if {$hole_x1 > $x1} {
      lappend kept [list $x1 $low $hole_x1 $high]
    }
    if {$hole_x2 < $x2} {
      lappend kept [list $hole_x2 $low $x2 $high]
    }
  }
  return $kept
}

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set holes {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set spacing [$layer getSpacing]
      dict lappend holes [$layer getName] [list [expr {[$box xMin] - $spacing}] [expr {[$box yMin] - $spacing}] \
        [expr {[$box xMax] + $spacing}] [expr {[$box yMax] + $spacing}]]
    }
  }
}

set lef_file [open $::env(VIEW_OUT).lef]
set lef [read $lef_file]
close $lef_file
set start [string first "\n  OBS\n" $lef]
set end [string last "\n  END\nEND " $lef]
if {$start < 0 || $end < $start} {
  error "no obstruction section in $::env(VIEW_OUT).lef"
}
set obstruction {}
foreach {match layer} [regexp -all -inline {LAYER (\S+) ;} [string range $lef $start $end]] {
  set rects [list [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
  if {[dict exists $holes $layer]} {
    foreach hole [dict get $holes $layer] {
      set rects [cut_out $rects $hole]
    }
  }
  lappend obstruction "    LAYER $layer ;"
  foreach rect $rects {
    lappend obstruction "     RECT [join [lmap value $rect {format %.3f [expr {double($value) / $micron}]}]] ;"
  }
}
set lef_file [open $::env(VIEW_OUT).lef w]
puts -nonewline $lef_file "[string range $lef 0 $start]  OBS\n[join $obstruction \n][string range $lef $end end]"
close $lef_file

# netlist without fill cells
set fill_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isFiller]} {
      lappend fill_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $fill_masters $::env(VIEW_OUT).v
