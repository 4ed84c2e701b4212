# ------------------------------------------------------------------------------
# post_grt.tcl  Top repair of every mode on the global routes
# ------------------------------------------------------------------------------

# As the common step, but without its port buffers: the converter ports meet
# the lanes' pins at the die edge, where the rows under the lanes leave no
# room for a buffer.
source $::env(COMMON_FLOW_DIR)/dont_use.tcl
set ::clock_tree_built 1
source $::env(COMMON_FLOW_DIR)/modes.tcl
estimate_parasitics -global_routing

global_route -start_incremental
repair_timing_helper -setup
repair_timing_helper -hold
source $::env(TOP_FLOW_DIR)/clock_lvt.tcl
detailed_placement
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_modes.rpt
estimate_parasitics -global_routing

source $::env(COMMON_FLOW_DIR)/report_modes.tcl
report_clock_skew

write_def $::env(RESULTS_DIR)/5_1_grt.def
