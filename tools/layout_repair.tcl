# ------------------------------------------------------------------------------
# layout_repair.tcl  Hold repair settings of laypnr for the top's layout
# ------------------------------------------------------------------------------
# Sourced by the top's layout hooks through LAYOUT_REPAIR_TCL (tools.mk),
# before each repair of the clock tree and global routing stages.
#
# laypnr's repair_timing pads hold ends that already meet the hold margin
# (HOLD_SLACK_MARGIN) where it expects crosstalk to speed their wires up. No
# limit of the specification asks for that, and sign-off times without
# crosstalk. On the top it put about 950 buffers on lane data into the FIFO
# entries at global routing, where every such end held 17 ps or more against
# the 10 ps margin. -hold_missed_only keeps the margin and drops the padding.
# Setup repair is left as it is.

if { [info commands ::repair_timing_helper_stock] eq "" } {
  rename ::repair_timing_helper ::repair_timing_helper_stock
  proc ::repair_timing_helper { args } {
    if { "-setup" in $args } {
      ::repair_timing_helper_stock {*}$args
    } else {
      ::repair_timing_helper_stock {*}$args -hold_missed_only
    }
  }
  puts "layout_repair.tcl: hold repair keeps the margin only (-hold_missed_only)"
}
