# ------------------------------------------------------------------------------
# post_cts.tcl  Repair of every mode on the built clock tree
# ------------------------------------------------------------------------------

# Port budgets follow the tree, so the constraints are read again with the
# tree built before anything is repaired.
source $::env(COMMON_FLOW_DIR)/dont_use.tcl
set ::clock_tree_built 1
source $::env(COMMON_FLOW_DIR)/modes.tcl
estimate_parasitics -placement

repair_timing_helper -setup
repair_timing_helper -hold

detailed_placement
check_placement -verbose
estimate_parasitics -placement

source $::env(COMMON_FLOW_DIR)/report_modes.tcl
report_clock_skew
report_clock_latency

write_def $::env(RESULTS_DIR)/4_cts.def
