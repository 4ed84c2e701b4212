# ------------------------------------------------------------------------------
# floorplan.tcl  Lane floorplan additions after the die is set
# ------------------------------------------------------------------------------

source $::env(COMMON_FLOW_DIR)/scan_swap.tcl
