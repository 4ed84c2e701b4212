# ------------------------------------------------------------------------------
# repair_settings.tcl  The build's settings of timing repair, if it names any
# ------------------------------------------------------------------------------
# LAYOUT_REPAIR_TCL names a file of the build (see tools/) that adjusts the
# repair of hold before the clock tree and global routing stages repair
# timing. Without it the stock repair runs.
if { [info exists ::env(LAYOUT_REPAIR_TCL)] && $::env(LAYOUT_REPAIR_TCL) ne "" } {
  source $::env(LAYOUT_REPAIR_TCL)
}
