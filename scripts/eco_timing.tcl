source [file join [file dirname [info script]] load_layout.tcl]

# the patch's cells: its registers and cones by their names, the copies of
# tree buffers, and every cell that the start layout does not hold
set start {}
set file [open $::env(CHECK_START_CELLS)]
foreach name [split [read $file] \n] {
  if {$name ne ""} {
    dict set start $name 1
  }
}
close $file
set patch_pins {}
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $start $name] || [[$inst getMaster] isFiller]} {
    continue
  }
  incr count
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      if {$pin eq ""} {
        error "eco timing: no timing pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
      lappend patch_pins $pin
    }
  }
}
if {$count == 0} {
  error "eco timing: the layout adds no cell to its start"
}
puts "eco timing: $count cells added, [llength $patch_pins] pins"

set report [open $::env(CHECK_OUT).rpt w]
foreach {delay name} {max setup min hold} {
  set paths [find_timing_paths -through $patch_pins -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    error "eco timing: no $name path through the patch"
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  puts $report "$::env(CHECK_CORNER) $name [format %.3f $slack] ns [get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
  puts "ECO TIMING $::env(CHECK_CORNER) $name [format %.3f $slack] ns [get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
  report_checks -through $patch_pins -path_delay $delay -fields {cap slew fanout} -digits 3 > $::env(CHECK_OUT)_$name.rpt
}
close $report
