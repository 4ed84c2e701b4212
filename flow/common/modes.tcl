# ------------------------------------------------------------------------------
# modes.tcl  Constraints of every mode, each with a slow and a fast scene
# ------------------------------------------------------------------------------

# Replaces the constraints that the step loaded. The main mode FLOW_MAIN_MODE
# keeps the flow's scenes (slow, fast); each other mode of FLOW_MODES gets
# scenes of its own, so that repair_timing works on all of them at once. Set
# ::clock_tree_built first.
set slow_libraries {}
set fast_libraries {}
foreach library [get_libs *] {
  set name [get_name $library]
  if { [string match *_SS_* $name] } {
    lappend slow_libraries $name
  } elseif { [string match *_FF_* $name] } {
    lappend fast_libraries $name
  }
}

# The first set_mode renames the default mode and drops what it held
set main_mode $::env(FLOW_MAIN_MODE)
set_mode $main_mode
read_sdc [file join $::env(FLOW_MODE_SDC_DIR) $main_mode.sdc]
if { $::clock_tree_built } {
  set_propagated_clock [all_clocks]
}

foreach mode $::env(FLOW_MODES) {
  set_mode $mode
  define_scene ${mode}_slow -mode $mode -liberty $slow_libraries
  define_scene ${mode}_fast -mode $mode -liberty $fast_libraries
  read_sdc [file join $::env(FLOW_MODE_SDC_DIR) $mode.sdc]
  if { $::clock_tree_built } {
    set_propagated_clock [all_clocks]
  }
}
set_mode $main_mode
