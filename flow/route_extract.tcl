# parasitics of a routed database at the slow and fast corners, for the eco that follows
source flow/corners.tcl
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set clock_tree_built 1
read_stage $flow_dir/$::env(EXTRACT_INPUT).odb
extract_corners $flow_dir/$::env(EXTRACT_INPUT)
read_corners $flow_dir/$::env(EXTRACT_INPUT)
report_worst_slack -max
report_worst_slack -min
