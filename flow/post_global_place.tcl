source $::env(FLOW_DIR)/scan.tcl
scan_stitch
estimate_parasitics -placement
