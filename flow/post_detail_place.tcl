# setup repair on the placed cells, so that the clock tree starts from paths
# that meet; hold waits for the tree. The flow clears SETUP_SLACK_MARGIN in
# this stage, so its value is given here again.
repair_timing -setup -setup_margin 0.3 -repair_tns 100
detailed_placement
estimate_parasitics -placement
