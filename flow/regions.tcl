# the placer takes each region as a fence: its unit's cells stay inside and
# all others outside; post_global_place.tcl removes the fences again
source $::env(FLOORPLAN_DIR)/regions.tcl
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

set groups {}
foreach region $unit_regions {
  lassign $region name box units
  set db_region [odb::dbRegion_create $block $name]
  lassign [lmap value $box {expr {round($value * $microns)}}] x1 y1 x2 y2
  odb::dbBox_create $db_region $x1 $y1 $x2 $y2
  set group [odb::dbGroup_create $db_region $name]
  foreach unit $units {
    dict set groups $unit $group
  }
}

set counts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set unit [lindex [split [string map {\\ {}} [$inst getName]] .] 0]
  if {[dict exists $groups $unit]} {
    [dict get $groups $unit] addInst $inst
    dict incr counts $unit
  }
}
dict for {unit count} $counts {
  utl::info FLW 903 "Region of $unit holds $count cells."
}
