# ------------------------------------------------------------------------------
# report_modes.tcl  Worst setup and hold of every scene
# ------------------------------------------------------------------------------

set scenes {slow fast}
foreach mode $::env(FLOW_MODES) {
  lappend scenes ${mode}_slow ${mode}_fast
}
foreach scene $scenes {
  foreach delay {max min} {
    set paths [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack]
    set check [expr { $delay == "max" ? "setup" : "hold" }]
    if { [llength $paths] == 0 } {
      puts [format "scene %-14s %-5s no path" $scene $check]
      continue
    }
    set path [lindex $paths 0]
    puts [format "scene %-14s %-5s worst slack %8.1f ps at %s" $scene $check \
      [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
}
