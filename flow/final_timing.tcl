# intra_lane timing of the final database at both corners, on extracted parasitics
source flow/setup.tcl
set ::clock_tree_built 1
open_stage $build/final.odb
set_routing_layers -signal M2-M7 -clock M4-M7

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -format full -group_path_count 3
report_checks -path_delay min -format full -group_path_count 3
