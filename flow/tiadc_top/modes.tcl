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

# The top's own chains start at the scan inputs that FLOW_TOP_SCAN_INPUTS
# lists. Flat timing counts their hold budget from the mean arrival of every
# SCAN_CLK register, the lanes' with them, which lies earlier than the mean of
# the top's own, from which the flow and sign-off count: flat timing missed
# shift hold at FF by 13.6 ps (top-route-5) and 8.8 ps (a top-route-6 trial)
# at inputs where the flow had kept its 10 ps margin, so the two means were
# 19 to 24 ps apart. The flow cannot see the lanes' registers, so in its own
# session these inputs take FLOW_SCAN_HOLD_EXTRA ps more hold in shift than
# the constraints give.
proc hold_top_scan_inputs { } {
  set ports {}
  foreach index $::env(FLOW_TOP_SCAN_INPUTS) {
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
    hold_top_scan_inputs
  }
  if { $::clock_tree_built } {
    set_propagated_clock [all_clocks]
  }
}
set_mode $main_mode
