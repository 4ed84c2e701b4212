# ------------------------------------------------------------------------------
# post_grt.tcl  Repair of every mode on the global routes
# ------------------------------------------------------------------------------

# The stock repair before this hook sees the main mode only.
source $::env(COMMON_FLOW_DIR)/dont_use.tcl
set ::clock_tree_built 1
source $::env(COMMON_FLOW_DIR)/modes.tcl
estimate_parasitics -global_routing

global_route -start_incremental
repair_timing_helper -setup
repair_timing_helper -hold
source $::env(COMMON_FLOW_DIR)/port_buffers.tcl
detailed_placement
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_modes.rpt
estimate_parasitics -global_routing

source $::env(COMMON_FLOW_DIR)/report_modes.tcl
report_clock_skew

write_def $::env(RESULTS_DIR)/5_1_grt.def
