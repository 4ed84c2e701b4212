# ------------------------------------------------------------------------------
# handoff_timing.tcl  Timing of a level on its hand-off views
# ------------------------------------------------------------------------------

# Runs in OpenROAD, one mode and one corner a session, as sign-off times them.
# Set HANDOFF_LEFS (technology first, then the macros' abstracts),
# HANDOFF_LIBS (this corner's cells and macro views), HANDOFF_NETLIST,
# HANDOFF_TOP, HANDOFF_SPEF, HANDOFF_SDC and HANDOFF_OUT (a folder).
#
# HANDOFF_OUT/slacks.tsv gets every endpoint's slack and the worst of each
# side, in ns, worst_max.rpt and worst_min.rpt the worst paths, and
# effective.sdc the constraints as read.

foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)

# The constraints set the loads, so the parasitics are read after them
read_sdc $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_SPEF)

# ------------------------------------------------------------------------------
# Analysis as at sign-off
# ------------------------------------------------------------------------------
foreach clock [all_clocks] {
  if { ![$clock is_virtual] } {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
set_cmd_units -time ns -capacitance fF -resistance kohm

# The constraints as the timer holds them, in sign-off's units, to set beside
# sign-off's own effective.sdc
write_sdc -no_timestamp -digits 6 $::env(HANDOFF_OUT)/effective.sdc

# ------------------------------------------------------------------------------
# Slacks
# ------------------------------------------------------------------------------
proc nanoseconds { seconds } {
  format %.6f [expr { $seconds * 1e9 }]
}

set output [open $::env(HANDOFF_OUT)/slacks.tsv w]
foreach side { max min } {
  set ends [sta::find_timing_paths -path_delay $side -group_path_count 10000000]
  foreach end $ends {
    puts $output [join [list slack $side [$end check_role] [nanoseconds [$end slack]] \
      [get_full_name [$end pin]]] "\t"]
  }
  puts $output "worst\t$side\t[nanoseconds [sta::worst_slack_cmd $side]]"
  report_checks -path_delay $side -sort_by_slack -format full_clock_expanded -digits 4 \
    > $::env(HANDOFF_OUT)/worst_$side.rpt
}
puts $output "end"
close $output
