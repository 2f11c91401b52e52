source $::env(FLOW_DIR)/scan.tcl
scan_replace
scan_stitch
source $::env(FLOW_DIR)/regions.tcl

# constraints on the pins of the swapped flip-flops went with the old cells
source $::env(FLOW_SDC)
