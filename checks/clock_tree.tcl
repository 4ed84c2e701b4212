# ------------------------------------------------------------------------------
# clock_tree.tcl  Insertion delay and skew of every clock domain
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
#   SPEED_GRADE         9 or 10, read by the level's constraints
#
# Insertion is the rising arrival at a register's clock pin, from the clock's
# source port through the clock switch, with no derate. Skew is the spread of
# insertion over the domain's registers. The registers inside a clock switch
# run on the raw source and are reported apart.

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

set failed  0
set judged  0
set figures {}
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

foreach line $figures {
  puts $line
}
if {$judged == 0} {
  fail_run "no clock domain with registers in mode $mode"
}
if {$failed > 0} {
  puts "FAIL  clock tree $level $mode $corner: $failed domains over their limits or unreadable"
  exit 1
}
puts "PASS  clock tree $level $mode $corner"
exit 0
