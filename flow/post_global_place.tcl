source $::env(FLOW_DIR)/scan.tcl
scan_stitch

# the fences have steered the units to their places; repair buffers and the
# clock tree belong to no unit, so from here on every cell may go anywhere
set block [ord::get_db_block]
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# the ports get their buffers only now, since a buffer made before placement
# belongs to no fence and would have been kept out of them all
buffer_ports
source $::env(FLOW_DIR)/slot_check.tcl
estimate_parasitics -placement

# spare groups for later metal-only changes, fixed before any repair
source $::env(FLOW_DIR)/spares.tcl
