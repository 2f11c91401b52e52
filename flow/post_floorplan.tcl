source $::env(FLOW_DIR)/scan.tcl
scan_replace
scan_stitch
