# ------------------------------------------------------------------------------
# modes.tcl  Top constraints of every mode, each with a slow and a fast scene
# ------------------------------------------------------------------------------

# As the common step, whose scenes take only the cell libraries of a corner.
# The top's scenes also need the lane's view of that corner and the SRAM's
# single view, whose library names carry no corner or end in it.
set slow_libraries {}
set fast_libraries {}
foreach library [get_libs *] {
  set name [get_name $library]
  if { [regexp {_SS(_|$)} $name] } {
    lappend slow_libraries $name
  } elseif { [regexp {_FF(_|$)} $name] } {
    lappend fast_libraries $name
  } elseif { ![regexp {_TT(_|$)} $name] } {
    lappend slow_libraries $name
    lappend fast_libraries $name
  }
}

# The converter ports meet the lanes' pins at the die edge with no cell
# between, so their paths lie inside the lanes and no repair at the top can
# change them. Left in, hold repair strung thousands of buffers on them. The
# flow leaves them out; sign-off times them.
proc leave_converter_ports { } {
  set_false_path -from [get_ports {adc*_data*}]
  set_false_path -to [get_ports {adc*_index* adc*_trim*}]
}

# Flat timing counts the hold budget of every scan input from the mean
# arrival of every SCAN_CLK register, the lanes' with them, which lies earlier
# than the mean of the top's own, from which the flow and sign-off count. With
# the flow's 10 ps margin, flat timing missed shift hold at FF by 13.6 ps at a
# top chain's input (top-route-5) and by 3.5 ps at lane 0's chain input
# scan_in[1] (a top-route-7 trial, whose faster scan tree brought lane 0's
# registers 50 ps behind that mean); with 30 ps more on every scan input, by
# 0.5 ps at scan_in[2], where the flow saw 40 ps or more. The flow cannot see
# the lanes' registers, so in its own session the scan inputs that
# FLOW_SCAN_HOLD_INPUTS lists take FLOW_SCAN_HOLD_EXTRA ps more hold in shift
# than the constraints give.
proc hold_scan_inputs { } {
  set ports {}
  foreach index $::env(FLOW_SCAN_HOLD_INPUTS) {
    lappend ports [get_ports "scan_in\[$index\]"]
  }
  set_input_delay {*}[registers_of SCAN_CLK] \
    -min [expr { -($::scan_hold_margin + $::env(FLOW_SCAN_HOLD_EXTRA)) }] $ports
}

# The first set_mode renames the default mode and drops what it held
set main_mode $::env(FLOW_MAIN_MODE)
set_mode $main_mode
read_sdc [file join $::env(FLOW_MODE_SDC_DIR) $main_mode.sdc]
leave_converter_ports
if { $::clock_tree_built } {
  set_propagated_clock [all_clocks]
}

foreach mode $::env(FLOW_MODES) {
  set_mode $mode
  define_scene ${mode}_slow -mode $mode -liberty $slow_libraries
  define_scene ${mode}_fast -mode $mode -liberty $fast_libraries
  read_sdc [file join $::env(FLOW_MODE_SDC_DIR) $mode.sdc]
  leave_converter_ports
  if { $mode eq "shift" } {
    hold_scan_inputs
  }
  if { $::clock_tree_built } {
    set_propagated_clock [all_clocks]
  }
}
set_mode $main_mode
