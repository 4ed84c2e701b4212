# ----------------------------------------------------------------------------
# report_modes.tcl  One mode's timing of a netlist in OpenSTA
# ----------------------------------------------------------------------------
# sta -no_init -exit constraints/report_modes.tcl, from the project's root,
# with REPORT_LIBS, REPORT_NETLIST, REPORT_TOP and REPORT_SDC set. Clocks are
# ideal and wires have no load, so this shows the logic depth that synthesis
# left and whether the constraints read cleanly.

foreach library $::env(REPORT_LIBS) {
  read_liberty $library
}
read_verilog $::env(REPORT_NETLIST)
link_design $::env(REPORT_TOP)
read_sdc $::env(REPORT_SDC)

puts "mode [file rootname [file tail $::env(REPORT_SDC)]] of $::env(REPORT_TOP)"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
check_setup -verbose
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1
