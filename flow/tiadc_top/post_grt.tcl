# ------------------------------------------------------------------------------
# post_grt.tcl  Top repair of every mode on the global routes
# ------------------------------------------------------------------------------

# As the common step, with the top's scenes (modes.tcl) and the top's own
# port buffers (port_buffers.tcl), which leave out the converter ports.
source $::env(COMMON_FLOW_DIR)/dont_use.tcl
set ::clock_tree_built 1
source $::env(TOP_FLOW_DIR)/modes.tcl
estimate_parasitics -global_routing

global_route -start_incremental
source $::env(TOP_FLOW_DIR)/port_buffers.tcl
repair_timing_helper -setup
repair_timing_helper -hold
source $::env(TOP_FLOW_DIR)/clock_lvt.tcl
source $::env(TOP_FLOW_DIR)/test_nets.tcl
detailed_placement
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_modes.rpt
estimate_parasitics -global_routing

source $::env(COMMON_FLOW_DIR)/report_modes.tcl
report_clock_skew

write_def $::env(RESULTS_DIR)/5_1_grt.def
