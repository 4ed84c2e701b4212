# ------------------------------------------------------------------------------
# post_cts.tcl  Repair of every mode on the built clock tree
# ------------------------------------------------------------------------------

# Port budgets follow the tree, so the constraints are read again with the
# tree built before anything is repaired.
source $::env(COMMON_FLOW_DIR)/dont_use.tcl

# Forwarded clock
# The tree builder takes the forwarded clock's buffer for one of its sinks and
# hangs it on a leaf net, so out_clk left a whole tree after the switch, and
# the top's FIFO write side, which adds its own tree, captured up to 143 ps
# after the lane's output registers launched. The buffer goes back onto the
# root net beside the switch.
if { [info exists ::env(FORWARDED_CLOCK_PORT)] } {
  set block [ord::get_db_block]
  set root_net [$block findNet $::env(CLOCK_ROOT_NET)]
  set forward_net [[$block findBTerm $::env(FORWARDED_CLOCK_PORT)] getNet]
  set forward_buffer [[$forward_net getFirstOutput] getInst]
  set forward_input [$forward_buffer findITerm A]
  set leaf_net [$forward_input getNet]
  if { $leaf_net != $root_net } {
    $forward_buffer setDoNotTouch 0
    $forward_input disconnect
    $forward_input connect $root_net
    $forward_buffer setDoNotTouch 1
  }
  lassign [[$block findInst $::env(CLOCK_SWITCH_OUTPUT)] getLocation] x y
  $forward_buffer setLocation $x $y
  $forward_buffer setPlacementStatus PLACED
  utl::info FLW 946 "[$forward_buffer getName] moved from [$leaf_net getName] to [$root_net getName]."
}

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
