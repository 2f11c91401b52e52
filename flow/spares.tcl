# the plan holds only names and numbers, so its JSON reads as a Tcl dict once
# brackets become braces and colons and commas become spaces
set file [open $::env(FLOW_DIR)/spares.json]
set plan [lindex [string map [list "\[" "\{" "\]" "\}" : " " , " "] [read $file]] 0]
close $file

set block [ord::get_db_block]
set db [ord::get_db]
if {[llength [get_cells -quiet spare_*]] > 0} {
  utl::error FLW 925 "The layout holds spare cells already."
}
set microns [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# rows by height, with their orientation and spans
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set rows_at {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

# keep-outs: the SRAMs with their halo, the hard blockages, and the partial
# blockages that touch a halo, which keep the strip in front of an SRAM's pins
# for its capture flops and wires. Other partial and soft blockages only thin
# out the global placer's cells (in the channels between row A's SRAMs the
# port buffers stand), and the cells there need spares within reach too.
set halo [expr {round([dict get $plan halo_um] * $microns)}]
set halos {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend halos [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set keep_outs $halos
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
  if {[$blockage isSoft]} {
    continue
  }
  if {[$blockage getMaxDensity] > 0} {
    set touches 0
    foreach around $halos {
      lassign $around hx1 hy1 hx2 hy2
      if {$x1 <= $hx2 && $x2 >= $hx1 && $y1 <= $hy2 && $y2 >= $hy1} {
        set touches 1
      }
    }
    if {!$touches} {
      continue
    }
  }
  lappend keep_outs [list $x1 $y1 $x2 $y2]
}

proc spare_row_orient {rows_at x y width} {
  if {![dict exists $rows_at $y]} {
    return ""
  }
  foreach span [dict get $rows_at $y] {
    lassign $span x1 x2 orient
    if {$x >= $x1 && $x + $width <= $x2} {
      return $orient
    }
  }
  return ""
}

proc spare_legal {x y width height row_height rows_at keep_outs} {
  for {set row_y $y} {$row_y < $y + $height} {incr row_y $row_height} {
    if {[spare_row_orient $rows_at $x $row_y $width] eq ""} {
      return 0
    }
  }
  foreach box $keep_outs {
    lassign $box x1 y1 x2 y2
    if {$x < $x2 && $x + $width > $x1 && $y < $y2 && $y + $height > $y1} {
      return 0
    }
  }
  return 1
}

# a value on the grid of origin and step, rounded by mode
proc spare_snap {value origin step mode} {
  set steps [tcl::mathfunc::$mode [expr {double($value - $origin) / $step}]]
  return [expr {$origin + int($steps) * $step}]
}

# content, each cell with its width and input pins
set dont_use [expr {[info exists ::env(DONT_USE_CELLS)] ? $::env(DONT_USE_CELLS) : ""}]
set content {}
foreach entry [dict get $plan content] {
  set master [$db findMaster [dict get $entry master]]
  if {$master eq "NULL"} {
    utl::error FLW 921 "Spare master [dict get $entry master] is not in the libraries."
  }
  foreach pattern $dont_use {
    if {[string match $pattern [$master getName]]} {
      utl::error FLW 922 "Spare master [$master getName] is on the dont-use list."
    }
  }
  set inputs {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
      lappend inputs [$mterm getName]
    }
  }
  for {set index 0} {$index < [dict get $entry count]} {incr index} {
    lappend content [list "[dict get $entry name]_$index" $master [$master getWidth] $inputs]
  }
}
set tie [$db findMaster [dict get $plan tie]]
foreach mterm [$tie getMTerms] {
  if {[$mterm getIoType] eq "OUTPUT"} {
    set tie_output [$mterm getName]
  }
}
set fanout [dict get $plan tie_fanout]
set loads 0
foreach cell $content {
  incr loads [llength [lindex $cell 3]]
}
set ties [expr {($loads + $fanout - 1) / $fanout}]
for {set index 0} {$index < $ties} {incr index} {
  lappend content [list "tielo_$index" $tie [$tie getWidth] {}]
}

# two rows of even width, widest cells first
set cell_rows {{} {}}
set widths {0 0}
foreach cell [lsort -integer -decreasing -index 2 $content] {
  set cell_row [expr {[lindex $widths 1] < [lindex $widths 0]}]
  lset cell_rows $cell_row end+1 $cell
  lset widths $cell_row [expr {[lindex $widths $cell_row] + [lindex $cell 2]}]
}
set width [tcl::mathfunc::max {*}$widths]
set height [expr {2 * $row_height}]

# groups on the grid
set columns [dict get $plan columns]
set grid_rows [dict get $plan rows]
set pitch_x [expr {double([$core dx]) / $columns}]
set pitch_y [expr {double([$core dy]) / $grid_rows}]
set groups 0
set cells 0
set area 0.0
set moved 0
set farthest 0.0
for {set grid_row 0} {$grid_row < $grid_rows} {incr grid_row} {
  for {set column 0} {$column < $columns} {incr column} {
    set group [format c%02d_r%02d $column $grid_row]
    set left [expr {[$core xMin] + ($column + 0.5) * $pitch_x - $width / 2.0}]
    set bottom [expr {[$core yMin] + ($grid_row + 0.5) * $pitch_y - $height / 2.0}]
    set x0 [spare_snap $left [$core xMin] $site_width round]
    set y0 [spare_snap $bottom [$core yMin] $row_height round]

    # off a keep-out: the nearest place where the group touches a keep-out's
    # or the core's edge
    set x $x0
    set y $y0
    if {![spare_legal $x $y $width $height $row_height $rows_at $keep_outs]} {
      set xs [list $x0 [$core xMin] [spare_snap [expr {[$core xMax] - $width}] [$core xMin] $site_width floor]]
      set ys [list $y0 [$core yMin] [spare_snap [expr {[$core yMax] - $height}] [$core yMin] $row_height floor]]
      foreach box $keep_outs {
        lassign $box x1 y1 x2 y2
        lappend xs [spare_snap [expr {$x1 - $width}] [$core xMin] $site_width floor]
        lappend xs [spare_snap $x2 [$core xMin] $site_width ceil]
        lappend ys [spare_snap [expr {$y1 - $height}] [$core yMin] $row_height floor]
        lappend ys [spare_snap $y2 [$core yMin] $row_height ceil]
      }
      set best ""
      foreach try_x [lsort -integer -unique $xs] {
        foreach try_y [lsort -integer -unique $ys] {
          set distance [expr {hypot($try_x - $x0, $try_y - $y0)}]
          if {($best eq "" || $distance < $best) && [spare_legal $try_x $try_y $width $height $row_height $rows_at $keep_outs]} {
            set best $distance
            set x $try_x
            set y $try_y
          }
        }
      }
      if {$best eq ""} {
        utl::error FLW 923 "No place for spare group $group."
      }
      set distance [expr {$best / $microns}]
      utl::info FLW 924 [format "Spare group %s moved %.1f um off an SRAM or blockage." $group $distance]
      incr moved
      set farthest [expr {max($farthest, $distance)}]
    }

    # ties of the group, each for up to the fanout limit of inputs
    set nets {}
    for {set index 0} {$index < $ties} {incr index} {
      set net [odb::dbNet_create $block "spare_${group}_tie_lo_$index"]
      lappend nets $net
    }

    # cells in two abutted rows; FIRM is odb's name for DEF's FIXED
    set load 0
    foreach cell_row {0 1} {
      set row_y [expr {$y + $cell_row * $row_height}]
      set orient [spare_row_orient $rows_at $x $row_y $width]
      set cursor $x
      foreach cell [lindex $cell_rows $cell_row] {
        lassign $cell name master cell_width inputs
        set inst [odb::dbInst_create $block $master "spare_${group}_$name"]
        if {$master eq $tie} {
          [$inst findITerm $tie_output] connect [lindex $nets [lindex [split $name _] end]]
        }
        foreach pin $inputs {
          [$inst findITerm $pin] connect [lindex $nets [expr {$load / $fanout}]]
          incr load
        }
        $inst setOrient $orient
        $inst setLocation $cursor $row_y
        $inst setPlacementStatus FIRM
        incr cursor $cell_width
        incr cells
        set area [expr {$area + $cell_width * $row_height}]
      }
    }
    incr groups
  }
}

# the flow's steps keep what is marked dont_touch once it is wired
global_connect
set_dont_touch [get_cells spare_*]
set_dont_touch [get_nets spare_*]

set area [expr {$area / $microns / $microns}]
utl::info FLW 920 [format "Placed %d spare groups on a %d by %d grid, %d cells, %.0f um2; %d groups moved, by up to %.1f um." \
  $groups $columns $grid_rows $cells $area $moved $farthest]
