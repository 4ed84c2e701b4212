# ------------------------------------------------------------------------------
# test_nets.tcl  Slew and load of the nets that every mode holds constant
# ------------------------------------------------------------------------------

# Every mode holds scan_en and test_mode by case analysis (clocks.sdc), and
# the router's timer gives a net under a constant no edge of its own: its
# repairs neither see the slew of the scan_en tree and the test_mode nets nor
# keep their repeaters, which setup repair then shrinks for area. Sign-off's
# timer measures the slew of these nets all the same, against the same 320 ps.
# So, as the last repair of the global routes, a mode of its own reads the
# main mode's constraints with scan_en and test_mode left free, and the
# driver of every net of these two trees whose slew comes within
# TEST_NETS_SLEW_MARGIN percent of its limit grows one size at a time, until
# none does. repair_design would do more than that here: on release 2.1's
# global routes it also put some 640 buffers on these trees, to sharpen the
# edges of nets that pass over the lanes, where one slew was over. The clocks
# stay defined, so no clock net is taken for data.
set block [ord::get_db_block]

# The nets of a port, and those behind each buffer or inverter they feed
proc test_tree_nets { net } {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] } {
      set output [[$inst findITerm Y] getNet]
      if { $output != "NULL" } {
        lappend nets {*}[test_tree_nets $output]
      }
    }
  }
  return $nets
}

set test_net_names [dict create]
foreach port {scan_en test_mode} {
  set bterm [$block findBTerm $port]
  if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
    utl::error FLW 956 "Test nets: port $port not found or not connected."
  }
  foreach net [test_tree_nets [$bterm getNet]] {
    dict set test_net_names [$net getName] 1
  }
}

set test_mode_name test_nets
set_mode $test_mode_name
define_scene ${test_mode_name}_slow -mode $test_mode_name -liberty $slow_libraries
read_sdc [file join $::env(FLOW_MODE_SDC_DIR) $main_mode.sdc]
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# The next size of a buffer or inverter of the same Vt, or "" at the largest
set ::test_net_sizes {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24
                      INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
proc test_net_larger { master } {
  if { ![regexp {^((BUF|INV)x[0-9]+f?)_(ASAP7_75t_[A-Z]+)$} $master -> size kind suffix] } {
    return ""
  }
  set index [lsearch -exact $::test_net_sizes $size]
  set next [lindex $::test_net_sizes [expr { $index + 1 }]]
  if { $index < 0 || ![string match $kind* $next] } {
    return ""
  }
  return ${next}_$suffix
}

proc test_net_worst_slew { net } {
  set worst 0.0
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet [$iterm getName /]]
    if { [llength $pin] == 1 } {
      set worst [expr { max($worst, [get_property $pin slew_max]) }]
    }
  }
  return $worst
}

set slew_limit [expr { $::env(TEST_NETS_SLEW_LIMIT) * (1.0 - $::env(TEST_NETS_SLEW_MARGIN) / 100.0) }]
set resized 0
for { set pass 0 } { $pass < 20 } { incr pass } {
  set grown 0
  set over 0
  foreach name [dict keys $test_net_names] {
    set net [$block findNet $name]
    if { $net == "NULL" || [test_net_worst_slew $net] <= $slew_limit } {
      continue
    }
    incr over
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      continue
    }
    set inst [$driver getInst]
    set larger [test_net_larger [[$inst getMaster] getName]]
    if { $larger eq "" || [$inst isDoNotTouch] } {
      continue
    }
    replace_cell [$inst getName] $larger
    incr grown
  }
  incr resized $grown
  if { $grown == 0 } {
    break
  }
  estimate_parasitics -global_routing
}
set worst 0.0
foreach name [dict keys $test_net_names] {
  set net [$block findNet $name]
  if { $net != "NULL" } {
    set worst [expr { max($worst, [test_net_worst_slew $net]) }]
  }
}
utl::info FLW 957 "Test nets: $resized drivers grown, worst slew [format %.1f $worst] ps against\
  [format %.1f $slew_limit] ps."
if { $worst > $slew_limit } {
  utl::warn FLW 958 "Test nets: slew of [format %.1f $worst] ps left over [format %.1f $slew_limit] ps."
}
set_mode $main_mode
