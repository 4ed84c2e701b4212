# ------------------------------------------------------------------------------
# place_repair.tcl  Setup repair at SS on the top's legal placement
# ------------------------------------------------------------------------------

# As the common step, with the new buffers joining the region they stand in
# before they are legalised.
source $::env(COMMON_FLOW_DIR)/dont_use.tcl

estimate_parasitics -placement
repair_timing_helper -setup

source $::env(TOP_FLOW_DIR)/join_groups.tcl
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_tns -digits 1

write_def $::env(RESULTS_DIR)/3_5_place_dp.def
