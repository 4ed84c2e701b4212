# ----------------------------------------------------------------------------
# func_hi.sdc  Lane constraints, switch on the high-rate source
# ----------------------------------------------------------------------------
set sdc_mode func_hi

# The flow reads a copy of this file from its own folder, and finds the
# others through CONSTRAINTS_DIR.
set sdc_dir [file dirname [info script]]
if {![file exists [file join $sdc_dir clocks.sdc]]} {
  set sdc_dir [file join $::env(CONSTRAINTS_DIR) tiadc_lane]
}

source [file join $sdc_dir clocks.sdc]
source [file join $sdc_dir interfaces.sdc]
source [file join $sdc_dir crossings.sdc]
