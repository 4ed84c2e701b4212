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
  if { $::clock_tree_built } {
    set_propagated_clock [all_clocks]
  }
}
set_mode $main_mode
