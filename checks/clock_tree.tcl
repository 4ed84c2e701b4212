# ------------------------------------------------------------------------------
# clock_tree.tcl  Insertion delay, skew and phase of the clock domains
# ------------------------------------------------------------------------------
# Settings come from the environment:
#   CLOCK_TREE_LEVEL    tiadc_lane or tiadc_top
#   CLOCK_TREE_DB       the layout, .odb (written by this tool) or .def
#   CLOCK_TREE_CORNER   SS, TT or FF
#   CLOCK_TREE_MODE     func_hi, func_lo or shift
#   CLOCK_TREE_SPEF     optional parasitics; without it they are estimated from placement
#   CLOCK_TREE_LIBS     optional Liberty files of blocks and macros for this corner
#   CLOCK_TREE_LEFS     optional LEF files of blocks and macros, for a DEF
#   CLOCK_TREE_SDC      optional constraints in place of the level's for the mode
#   SPEED_GRADE         9 or 10, read by the level's constraints and for the phase floor
#
# Insertion is the rising arrival at a register's clock pin, from the clock's
# source port through the clock switch, with no derate. Skew is the spread of
# insertion over the domain's registers. The registers inside a clock switch
# run on the raw source and are reported apart.
#
# In the functional modes the high and low phase of every switched clock is
# taken at the switch output and at the forwarded out_clk, where they must
# meet the grade's floor, and over the domain's register clock pins, where
# they are reported. The arrivals already hold the edge times of the
# clock's waveform, so the high phase is the earliest fall less the latest
# rise, and the low phase the earliest rise one period later less the latest
# fall. Loss is the shortening against the source's own phase.

set platform_dir [file join [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}] platforms/asap7]
set project_dir  [file normalize [file join [file dirname [info script]] ..]]

proc fail_run {text} {
  puts "FAIL  clock tree: $text"
  exit 1
}

proc names {objects} {
  set result {}
  foreach object $objects {
    lappend result [get_name $object]
  }
  return $result
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail_run "$name is not set"
  }
  return $default
}

set level  [setting CLOCK_TREE_LEVEL]
set layout [setting CLOCK_TREE_DB]
set corner [setting CLOCK_TREE_CORNER]
set mode   [setting CLOCK_TREE_MODE func_hi]

if {$level ni {tiadc_lane tiadc_top}} {
  fail_run "unknown level $level"
}
if {$corner ni {SS TT FF}} {
  fail_run "unknown corner $corner"
}
if {![file exists $layout]} {
  fail_run "layout $layout not found"
}
set sdc_file [setting CLOCK_TREE_SDC [file join $project_dir constraints $level $mode.sdc]]
if {![file exists $sdc_file]} {
  fail_run "constraints $sdc_file not found"
}

# ------------------------------------------------------------------------------
# Limits
# ------------------------------------------------------------------------------
# Lane clocks at the top's FIFOs carry the lane's own tree in their insertion.
set domain_skew_ps      80.0
set domain_insertion_ps 350.0
set fifo_skew_ps        100.0
set fifo_insertion_ps   595.0
set root_cells          {*u_clock_switch.* *u_dsp_clock.*}

# Shortest clock phase, 45% of the high-rate period of the grade
set phase_floor_ps      {9 400.0 10 360.0}
set switch_instance     [dict get {tiadc_lane u_clock_switch tiadc_top u_dsp_clock} $level]

# ------------------------------------------------------------------------------
# Libraries and layout
# ------------------------------------------------------------------------------
# One file of each cell group and Vt, the oldest where the kit has two.
foreach group {AO OA INVBUF SIMPLE SEQ} {
  foreach vt {RVT LVT SLVT} {
    set files [lsort [glob -nocomplain [file join $platform_dir lib/NLDM asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]]
    if {[llength $files] == 0} {
      fail_run "no $group $vt library for corner $corner"
    }
    read_liberty [lindex $files 0]
  }
}
foreach library [split [setting CLOCK_TREE_LIBS " "]] {
  if {$library ne ""} {
    read_liberty $library
  }
}

if {[string match *.odb $layout]} {
  read_db $layout
} else {
  read_lef [file join $platform_dir lef/asap7_tech_1x_201209.lef]
  foreach vt {R L SL} {
    read_lef [file join $platform_dir lef/asap7sc7p5t_28_${vt}_1x_220121a.lef]
  }
  foreach lef [split [setting CLOCK_TREE_LEFS " "]] {
    if {$lef ne ""} {
      read_lef $lef
    }
  }
  read_def $layout
}

# ------------------------------------------------------------------------------
# Constraints and parasitics
# ------------------------------------------------------------------------------
set ::env(CONSTRAINTS_DIR) [file join $project_dir constraints]
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# The level's constraints set speed_grade from SPEED_GRADE; other files may not
set grade "-"
if {[info exists ::speed_grade]} {
  set grade $::speed_grade
  if {[info exists ::env(SPEED_GRADE)] && $grade ne $::env(SPEED_GRADE)} {
    fail_run "the constraints are at grade $grade, SPEED_GRADE is $::env(SPEED_GRADE)"
  }
}
unset_timing_derate

source [file join $platform_dir setRC.tcl]
set spef [setting CLOCK_TREE_SPEF none]
if {$spef ne "none"} {
  if {![file exists $spef]} {
    fail_run "parasitics $spef not found"
  }
  read_spef $spef
  set parasitics "extracted ($spef)"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# ------------------------------------------------------------------------------
# Domains
# ------------------------------------------------------------------------------
puts "level $level  corner $corner  mode $mode  grade $grade  parasitics $parasitics"
puts [format "%-18s %7s %9s %9s %9s %9s %9s  %s" clock sinks min_ps max_ps skew_ps skew_lim ins_lim verdict]

set failed      0
set judged      0
set figures     {}
set domain_pins {}
foreach clock [lsort [names [all_clocks]]] {
  if {[string match *_FIFO $clock]} {
    set skew_limit      $fifo_skew_ps
    set insertion_limit $fifo_insertion_ps
  } else {
    set skew_limit      $domain_skew_ps
    set insertion_limit $domain_insertion_ps
  }

  set tree_arrivals   {}
  set root_arrivals   {}
  set lane_arrivals   {}
  set unknown         0
  set shared          0
  set earliest_pin    ""
  set latest_pin      ""
  set low             0.0
  set high            0.0
  foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
    set pin_clocks [names [get_property $pin clocks]]
    if {$clock ni $pin_clocks} {
      continue
    }
    if {[llength $pin_clocks] > 1} {
      incr shared
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1.0e6} {
      incr unknown
      continue
    }
    set name [get_full_name $pin]
    # A lane's clock pin is no register: the lane's own tree follows it,
    # and the lane's check judges that tree.
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "tiadc_lane"} {
      lappend lane_arrivals $arrival
      continue
    }
    set in_root 0
    foreach pattern $root_cells {
      if {[string match $pattern $name]} {
        set in_root 1
      }
    }
    if {$in_root} {
      lappend root_arrivals $arrival
      continue
    }
    if {[llength $tree_arrivals] == 0 || $arrival < $low} {
      set low          $arrival
      set earliest_pin $name
    }
    if {[llength $tree_arrivals] == 0 || $arrival > $high} {
      set high         $arrival
      set latest_pin   $name
    }
    lappend tree_arrivals $arrival
    dict lappend domain_pins $clock $pin
  }

  if {$unknown > 0} {
    puts "  $clock: $unknown clock pins without an arrival"
    incr failed
  }
  if {[llength $root_arrivals] > 0} {
    puts [format "  %s: %d registers inside the clock switch, %.1f to %.1f ps (not judged)" $clock \
          [llength $root_arrivals] [tcl::mathfunc::min {*}$root_arrivals] [tcl::mathfunc::max {*}$root_arrivals]]
  }
  if {[llength $lane_arrivals] > 0} {
    puts [format "  %s: %d lane clock pins, %.1f to %.1f ps (the lanes' trees follow; not judged)" $clock \
          [llength $lane_arrivals] [tcl::mathfunc::min {*}$lane_arrivals] [tcl::mathfunc::max {*}$lane_arrivals]]
  }
  if {[llength $tree_arrivals] == 0} {
    puts [format "%-18s %7d %9s %9s %9s %9s %9s  %s" $clock 0 - - - - - "no register in this mode"]
    continue
  }

  set skew [expr {$high - $low}]
  set verdict PASS
  if {$skew > $skew_limit || $high > $insertion_limit} {
    set verdict FAIL
    incr failed
  }
  incr judged
  puts [format "%-18s %7d %9.1f %9.1f %9.1f %9.0f %9.0f  %s" $clock [llength $tree_arrivals] \
        $low $high $skew $skew_limit $insertion_limit $verdict]
  if {$verdict eq "FAIL"} {
    puts "  earliest $earliest_pin"
    puts "  latest   $latest_pin"
  }
  if {$shared > 0} {
    puts "  $clock: $shared registers also clocked by another clock; the later arrival is taken"
  }
  lappend figures [format "FIGURE clock_insertion_max_ps_%s_%s_%s %.1f" $clock $mode $corner $high]
  lappend figures [format "FIGURE clock_skew_ps_%s_%s_%s %.1f" $clock $mode $corner $skew]
}

# ------------------------------------------------------------------------------
# Phases of the switched clocks
# ------------------------------------------------------------------------------
proc phase_fault {text} {
  puts "  phase: $text"
  incr ::failed
}

# Earliest fall less latest rise, and the converse one period on. Returns
# nothing when an edge has no arrival.
proc pin_phases {pin period} {
  foreach edge {max_rise min_rise max_fall min_fall} {
    set value [get_property $pin arrival_$edge]
    if {![string is double -strict $value] || abs($value) > 1.0e6} {
      return {}
    }
    set arrival($edge) $value
  }
  return [list [expr {$arrival(min_fall) - $arrival(max_rise)}] \
               [expr {$arrival(min_rise) + $period - $arrival(max_fall)}]]
}

# The clock object's own methods give times in seconds, so the waveform is
# scaled by the ratio of the period property to the period method.
proc clock_waveform {clock} {
  set object [lindex [get_clocks $clock] 0]
  set period [get_property $object period]
  set scale  [expr {$period / [$object period]}]
  lassign [$object waveform] rise fall
  return [list [expr {$rise * $scale}] [expr {$fall * $scale}] $period]
}

# One table line, its figures kept for the clock. The floor applies to the
# pulses that the switch passes, at its output and at out_clk; the registers
# behind the tree are reported against it but judged by their own minimum
# pulse widths, which sign-off checks.
proc phase_line {clock place high low pin judged} {
  lassign [clock_waveform $clock] rise fall period
  set loss  [expr {max($fall - $rise - $high, $period - $fall + $rise - $low)}]
  set worst [expr {min($high, $low)}]
  set verdict PASS
  if {!$judged} {
    set verdict report
  } elseif {$worst < $::phase_floor} {
    set verdict FAIL
    incr ::failed
  }
  puts [format "%-18s %-9s %9.1f %9.1f %9.0f %9.1f  %-7s %s" $clock $place $high $low $::phase_floor $loss $verdict $pin]
  set key [expr {$judged ? "phase" : "register_phase"}]
  if {![dict exists $::phase_worst $key $clock] || $worst < [dict get $::phase_worst $key $clock]} {
    dict set ::phase_worst $key $clock $worst
  }
  if {![dict exists $::phase_loss $key $clock] || $loss > [dict get $::phase_loss $key $clock]} {
    dict set ::phase_loss $key $clock $loss
  }
}

set phase_worst {}
set phase_loss  {}
if {$mode eq "shift"} {
  puts "phases are measured in the functional modes only"
} else {
  set floor_grade $grade
  if {$floor_grade eq "-" && [info exists ::env(SPEED_GRADE)]} {
    set floor_grade $::env(SPEED_GRADE)
  }
  if {![dict exists $phase_floor_ps $floor_grade]} {
    fail_run "no phase floor for speed grade $floor_grade"
  }
  set phase_floor [dict get $phase_floor_ps $floor_grade]

  puts ""
  puts "phase of the switched clocks, grade $floor_grade"
  puts [format "%-18s %-9s %9s %9s %9s %9s  %-7s %s" clock place high_ps low_ps floor_ps loss_ps verdict pin]

  # Places, out_clk being the lane's port or each lane's pin at the top
  set places {}
  set switch_output "${switch_instance}.u_test_mux.u_mux"
  set switch_cells  [get_cells -quiet -hierarchical "*$switch_output"]
  if {[llength $switch_cells] != 1} {
    phase_fault "clock switch output $switch_output not found"
  } else {
    lappend places switch [get_pins -of_objects $switch_cells -filter "direction == output"]
  }
  if {$level eq "tiadc_lane"} {
    set port [get_ports -quiet out_clk]
    if {[llength $port] != 1} {
      phase_fault "port out_clk not found"
    } else {
      lappend places out_clk $port
    }
  } else {
    set lanes 0
    foreach cell [get_cells -quiet u_lane*] {
      if {[get_property $cell ref_name] eq "tiadc_lane"} {
        lappend places out_clk [get_pins [get_full_name $cell]/out_clk]
        incr lanes
      }
    }
    if {$lanes == 0} {
      phase_fault "no lane instance with out_clk"
    }
  }

  # Switch output and out_clk
  set phase_clocks {}
  foreach {place object} $places {
    set name   [get_full_name $object]
    set clocks [names [get_property $object clocks]]
    if {[llength $clocks] != 1} {
      phase_fault "$name carries [llength $clocks] clocks ([join $clocks { }]), one is needed"
      continue
    }
    set clock  [lindex $clocks 0]
    lassign [clock_waveform $clock] rise fall period
    set phases [pin_phases $object $period]
    if {[llength $phases] == 0} {
      phase_fault "$name has no rise and fall arrival of $clock"
      continue
    }
    # A generated clock that its master does not reach keeps the bare waveform.
    if {[get_property [get_clocks $clock] is_generated] && [get_property $object arrival_min_rise] <= $rise} {
      phase_fault "$name: $clock shows no insertion from its master clock"
      continue
    }
    phase_line $clock $place {*}$phases $name 1
    if {$clock ni $phase_clocks} {
      lappend phase_clocks $clock
    }
  }

  # Register clock pins of each clock seen there
  foreach clock $phase_clocks {
    set pins {}
    if {[dict exists $domain_pins $clock]} {
      set pins [dict get $domain_pins $clock]
    }
    if {[llength $pins] == 0} {
      # The lane's forwarded clock leaves by a port and clocks no register.
      if {$level eq "tiadc_lane" && [get_property [get_clocks $clock] is_generated]} {
        continue
      }
      phase_fault "$clock reaches no register clock pin"
      continue
    }
    set period     [get_property [get_clocks $clock] period]
    set unreadable 0
    set high       {}
    set low        {}
    foreach pin $pins {
      set phases {}
      if {[llength [get_property $pin clocks]] == 1} {
        set phases [pin_phases $pin $period]
      }
      if {[llength $phases] == 0} {
        incr unreadable
        continue
      }
      lassign $phases pin_high pin_low
      if {$high eq "" || $pin_high < $high} {
        set high     $pin_high
        set high_pin [get_full_name $pin]
      }
      if {$low eq "" || $pin_low < $low} {
        set low     $pin_low
        set low_pin [get_full_name $pin]
      }
    }
    if {$unreadable > 0} {
      phase_fault "$clock: $unreadable register clock pins without the rise and fall of this clock alone"
    }
    if {$high eq ""} {
      continue
    }
    phase_line $clock registers $high $low [expr {$high < $low ? $high_pin : $low_pin}] 0
    puts "  $clock: [llength $pins] register clock pins, shortest high at $high_pin, shortest low at $low_pin"
  }

  foreach key [dict keys $phase_worst] {
    foreach clock [dict keys [dict get $phase_worst $key]] {
      lappend figures [format "FIGURE clock_%s_min_ps_%s_%s_%s %.1f" $key $clock $mode $corner \
                       [dict get $phase_worst $key $clock]]
      lappend figures [format "FIGURE clock_%s_loss_ps_%s_%s_%s %.1f" $key $clock $mode $corner \
                       [dict get $phase_loss $key $clock]]
    }
  }
}

foreach line $figures {
  puts $line
}
if {$judged == 0} {
  fail_run "no clock domain with registers in mode $mode"
}
if {$failed > 0} {
  puts "FAIL  clock tree $level $mode $corner: $failed domains or phases over their limits or unreadable"
  exit 1
}
puts "PASS  clock tree $level $mode $corner"
exit 0
