source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE).odb $::env(STAGE).sdc
estimate_parasitics -placement
set reports $::env(REPORTS_DIR)/$::env(STAGE)

report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 500 -endpoint_path_count 1 -digits 3 > ${reports}_paths.rpt
report_checks -path_delay min -group_path_count 50 -endpoint_path_count 1 -digits 3 > ${reports}_hold.rpt

write_def $::env(RESULTS_DIR)/$::env(STAGE).def
