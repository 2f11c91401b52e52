# setup repair on the placed cells, so that the clock tree starts from paths
# that meet; hold waits for the tree
repair_timing -setup -repair_tns 100
detailed_placement
estimate_parasitics -placement
