# port budgets follow the built tree, so the constraints are read again
set srams [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*" *]
unset_clock_latency [get_pins -of_objects $srams -filter "lib_pin_name =~ ?_CLK"]
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
estimate_parasitics -placement
