# ------------------------------------------------------------------------------
# place_repair.tcl  Setup repair at SS on the legal placement
# ------------------------------------------------------------------------------

# The stock flow repairs setup only after the clock tree. Repairing here, on
# ideal clocks, lets the tree start from a placement that already meets the
# period, and 3_place then holds the placed timing that is reported.
source $::env(COMMON_FLOW_DIR)/dont_use.tcl

estimate_parasitics -placement
repair_timing_helper -setup

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_tns -digits 1

write_def $::env(RESULTS_DIR)/3_5_place_dp.def
