# ------------------------------------------------------------------------------
# flat_timing.tcl  Flat timing of the top with its lanes
# ------------------------------------------------------------------------------

# Set FLAT_LEFS, FLAT_LIBS (one corner), FLAT_TOP_NETLIST, FLAT_LANE_NETLIST,
# FLAT_TOP_SPEF, FLAT_LANE_SPEF, FLAT_LANES (instance names), FLAT_MODE,
# FLAT_SDC, FLAT_LANE_SDC, FLAT_CORNER, FLAT_CHECK (setup or hold) and
# FLAT_CLOCKS (propagated or ideal). FLAT_TOP_SPEF=none times the top's own
# nets without parasitics, for a top that is not routed yet. FLAT_GRADE, 9 or
# 10, must be the grade that the constraints take from SPEED_GRADE.

set failures {}
proc fail { message } {
  lappend ::failures $message
  puts "FAIL  flat timing: $message"
}

proc judge_and_exit {} {
  set name "$::env(FLAT_MODE) $::env(FLAT_CORNER) $::env(FLAT_CHECK)"
  if { [llength $::failures] > 0 } {
    puts "FAIL  flat timing $name: [llength $::failures] failures"
    exit 1
  }
  puts "PASS  flat timing $name"
  exit 0
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
foreach name {FLAT_LEFS FLAT_LIBS FLAT_TOP_NETLIST FLAT_LANE_NETLIST FLAT_TOP_SPEF FLAT_LANE_SPEF
              FLAT_LANES FLAT_MODE FLAT_SDC FLAT_LANE_SDC FLAT_CORNER FLAT_CHECK FLAT_CLOCKS FLAT_GRADE} {
  if { ![info exists ::env($name)] || [string trim $::env($name)] eq "" } {
    fail "$name is not set"
  }
}
if { [llength $failures] > 0 } {
  judge_and_exit
}
set top_spef $::env(FLAT_TOP_SPEF)
set files [concat $::env(FLAT_LEFS) $::env(FLAT_LIBS) $::env(FLAT_TOP_NETLIST) $::env(FLAT_LANE_NETLIST) \
             $::env(FLAT_LANE_SPEF) $::env(FLAT_SDC) $::env(FLAT_LANE_SDC)]
if { $top_spef ne "none" } {
  lappend files $top_spef
}
foreach file $files {
  if { ![file isfile $file] } {
    fail "input $file not found"
  }
}
if { $::env(FLAT_CHECK) ni {setup hold} || $::env(FLAT_CLOCKS) ni {propagated ideal} } {
  fail "FLAT_CHECK must be setup or hold, FLAT_CLOCKS propagated or ideal"
}
if { $::env(FLAT_GRADE) ni {9 10} } {
  fail "FLAT_GRADE must be 9 or 10"
}
if { [info exists ::env(SPEED_GRADE)] && $::env(SPEED_GRADE) ne $::env(FLAT_GRADE) } {
  fail "FLAT_GRADE is $::env(FLAT_GRADE), but the constraints read SPEED_GRADE $::env(SPEED_GRADE)"
}
if { [llength $failures] > 0 } {
  judge_and_exit
}

# A SPEF names the design it was extracted from in its header
proc spef_design { file } {
  set channel [open $file]
  set design ""
  for { set line 0 } { $line < 20 && [gets $channel text] >= 0 } { incr line } {
    if { [regexp {^\*DESIGN\s+"?([^"]+)"?} $text -> design] } {
      break
    }
  }
  close $channel
  return $design
}
set lane_design [spef_design $::env(FLAT_LANE_SPEF)]
if { $lane_design ne "tiadc_lane" } {
  fail "$::env(FLAT_LANE_SPEF) is extracted from '$lane_design', not tiadc_lane"
}
if { $top_spef ne "none" && [spef_design $top_spef] ne "tiadc_top" } {
  fail "$top_spef is extracted from '[spef_design $top_spef]', not tiadc_top"
}

puts "inputs"
puts [format "  %-14s %s" "grade" "$::env(FLAT_GRADE) GS/s"]
puts [format "  %-14s %s" "corner" $::env(FLAT_CORNER)]
puts [format "  %-14s %s" "mode" "$::env(FLAT_MODE) ($::env(FLAT_SDC), $::env(FLAT_LANE_SDC))"]
puts [format "  %-14s %s" "top netlist" $::env(FLAT_TOP_NETLIST)]
puts [format "  %-14s %s" "top parasitics" $top_spef]
puts [format "  %-14s %s" "lane netlist" $::env(FLAT_LANE_NETLIST)]
puts [format "  %-14s %s" "lane parasitics" "$::env(FLAT_LANE_SPEF) for $::env(FLAT_LANES)"]
puts [format "  %-14s %s" "clocks" $::env(FLAT_CLOCKS)]

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
foreach lef $::env(FLAT_LEFS) {
  read_lef $lef
}
foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}
read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier tiadc_top

foreach lane $::env(FLAT_LANES) {
  set cell [get_cells -quiet $lane]
  if { [llength $cell] != 1 || ![string match tiadc_lane* [get_property $cell ref_name]] } {
    fail "the top has no lane instance $lane"
  }
}
if { [llength $failures] > 0 } {
  judge_and_exit
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
# Every warning of the reader names parasitics that found no net or pin.
# The lanes share one file, so their faults are told once for all of them.
proc read_parasitics { file scope args } {
  sta::redirect_string_begin
  set failed [catch { read_spef {*}$args $file } message]
  set text [sta::redirect_string_end]
  if { $failed } {
    dict lappend ::spef_faults "$file not read: $message" $scope
    return
  }
  set warnings [lsearch -all -inline -regexp [split $text "\n"] {WARNING}]
  if { [llength $warnings] > 0 } {
    set first [string map [list "$scope/" ""] [string trim [lindex $warnings 0]]]
    dict lappend ::spef_faults "$file: [llength $warnings] reader warnings, such as $first" $scope
  }
}

set spef_faults {}
if { $top_spef ne "none" } {
  read_parasitics $top_spef top
}
foreach lane $::env(FLAT_LANES) {
  read_parasitics $::env(FLAT_LANE_SPEF) $lane -path $lane
}
dict for {fault scopes} $spef_faults {
  fail "[join $scopes {, }]: $fault"
}

# Drivers whose net has loads must be annotated, and every load joined to
# its driver. A lane's port nets are joined to their loads in the top by
# the top's parasitics.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] "\n"]
# A converter port meets its lane's pin at the die edge with no wire of the
# top (checks/converter_ports.py shows it for every port), so the lane's
# parasitics of that net end at the pin where the top port lies, and the
# reader finds the port, or the lane's driver of an output, not joined by a
# resistor.
proc converter_abutment { pin_name } {
  if { [regexp {^adc([0-7])_(data\[\d+\]|clk_hi|clk_lo)$} $pin_name -> lane port] } {
    set lane_pin [get_pins -quiet u_lane$lane/[string map {data adc_data} $port]]
    set net [get_nets -quiet -of_objects [get_ports -quiet $pin_name]]
    if { [llength $lane_pin] != 1 || [llength $net] != 1 } {
      return 0
    }
    set net_pins [lmap pin [get_pins -quiet -of_objects $net] { get_full_name $pin }]
    return [expr { [lsearch -glob $net_pins "u_lane$lane/*"] >= 0 }]
  }
  if { [regexp {^(u_lane[0-7])/} $pin_name -> lane] && $lane in $::env(FLAT_LANES) } {
    set net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]]
    return [expr { [llength $net] == 1 && [regexp "^$lane/adc_(index|trim)\\\[\\d+\\\]\$" [get_full_name $net]] }]
  }
  return 0
}

set abutments 0
set unannotated {}
set partial {}
set top_drivers 0
set section ""
foreach line $annotation {
  set pin_name [string trim $line]
  if { [regexp {^Found \d+ (partially )?unannotated} $pin_name -> partly] } {
    set section [expr { $partly eq "" ? "unannotated" : "partial" }]
    continue
  }
  if { $pin_name eq "" || $section eq "" } {
    continue
  }
  set region top
  if { [regexp {^([^/]+)/.+/} $pin_name -> instance] && $instance in $::env(FLAT_LANES) } {
    set region $instance
  }
  if { $section eq "partial" } {
    if { [converter_abutment $pin_name] } {
      incr abutments
    } else {
      dict lappend partial $region $pin_name
    }
    continue
  }
  if { $region eq "top" && $top_spef eq "none" } {
    incr top_drivers
    continue
  }
  set pin [get_pins -quiet $pin_name]
  if { [llength $pin] == 0 } {
    set pin [get_ports -quiet $pin_name]
  }
  set net [get_nets -quiet -of_objects $pin]
  if { [llength $pin] == 0 || [llength $net] == 0 } {
    continue
  }
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
               [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if { [llength $loads] > 0 } {
    dict lappend unannotated $region $pin_name
  }
}

proc region_pins { table region } {
  return [expr { [dict exists $table $region] ? [dict get $table $region] : {} }]
}

# Lanes with the same fault are told in one line
set lane_faults {}
foreach region [concat $::env(FLAT_LANES) top] {
  set pins [region_pins $unannotated $region]
  set joined [region_pins $partial $region]
  if { $region eq "top" && $top_spef eq "none" } {
    puts [format "annotation %-8s %6d drivers unannotated, %4d partly" top $top_drivers [llength $joined]]
    continue
  }
  puts [format "annotation %-8s %6d drivers with loads unannotated, %4d partly" $region [llength $pins] \
          [llength $joined]]
  set local [lmap pin $pins { string map [list "$region/" ""] $pin }]
  if { [llength $pins] > 0 } {
    dict lappend lane_faults "[llength $pins] nets without parasitics, such as [join [lrange $local 0 2] {, }]" $region
  }
  if { [llength $joined] > 0 && $top_spef ne "none" } {
    set local [lmap pin $joined { string map [list "$region/" ""] $pin }]
    dict lappend lane_faults "[llength $joined] nets with loads not joined to their driver, such as [join [lrange $local 0 2] {, }]" $region
  }
}
dict for {fault regions} $lane_faults {
  fail "[join $regions {, }]: $fault"
}
if { $abutments > 0 } {
  puts "NOTE  flat timing: $abutments converter port pins meet their lane pin with no wire of the top between"
}
if { $top_spef eq "none" } {
  puts "NOTE  flat timing: the top's own nets have no parasitics, so no wire joins the lanes' port nets to their loads"
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# The top's SDC disables the idle converter clock's arcs of each lane view.
# In the flat netlist a lane is a module without arcs of its own, so those
# lines are passed over, and the lane constraints select the clock inside
# each lane instead.
rename set_disable_timing sdc_set_disable_timing
proc set_disable_timing { args } {
  set objects [lindex $args end]
  set lanes 0
  foreach object $objects {
    if { [get_full_name $object] in $::env(FLAT_LANES) } {
      incr lanes
    }
  }
  if { $lanes > 0 && $lanes == [llength $objects] } {
    incr ::lane_disables
    return
  }
  uplevel 1 [list sdc_set_disable_timing {*}$args]
}

# Port budgets count from the mean clock arrival at the registers, which the
# constraints find only once they are told that the trees are built.
set lane_disables 0
set sdc_mode $::env(FLAT_MODE)
set ::clock_tree_built [expr { $::env(FLAT_CLOCKS) eq "propagated" }]
read_sdc $::env(FLAT_SDC)
if { $lane_disables > 0 } {
  puts "NOTE  flat timing: $lane_disables set_disable_timing lines on lane instances passed over"
}
read_sdc $::env(FLAT_LANE_SDC)
if { $::env(FLAT_CLOCKS) eq "propagated" } {
  set_propagated_clock [all_clocks]
}

# The project's constraints set speed_grade; the high-rate clocks show it
if { [info exists speed_grade] && $speed_grade ne $::env(FLAT_GRADE) } {
  fail "the constraints are at grade $speed_grade, not $::env(FLAT_GRADE)"
  judge_and_exit
}
set high_rate [lsort -unique [lmap clock [get_clocks -quiet {ADC_HI* DSP_HI}] { format %.2f [get_property $clock period] }]]
if { [llength $high_rate] == 0 } {
  set high_rate "none in this mode"
}
puts "constraints grade $::env(FLAT_GRADE), high-rate period (ps) [join $high_rate {, }]"

# ------------------------------------------------------------------------------
# Paths
# ------------------------------------------------------------------------------
# Each path is classed by the partitions its data pins run through, in order:
# top, one lane, or a crossing such as "u_lane3>top". The path's pins run
# from its end back through the launch clock's path.
proc path_route { path_end } {
  set start [get_full_name [get_property $path_end startpoint]]
  set names [lreverse [lmap pin [[$path_end path] pins] { get_full_name $pin }]]
  set first [lsearch -exact $names $start]
  if { $first < 0 } {
    return ""
  }
  set route {}
  foreach name [lrange $names $first end] {
    set region top
    if { [regexp {^([^/]+)/.+/} $name -> instance] && $instance in $::env(FLAT_LANES) } {
      set region $instance
    } elseif { [regexp {^([^/]+)/[^/]+$} $name -> instance] && $instance in $::env(FLAT_LANES) } {
      continue
    }
    if { [lindex $route end] ne $region } {
      lappend route $region
    }
  }
  return [join $route ">"]
}

proc path_class { route } {
  if { $route eq "" } {
    return unknown
  }
  if { $route eq "top" } {
    return top
  }
  if { [string first ">" $route] < 0 } {
    return lane
  }
  return crossing
}

set check $::env(FLAT_CHECK)
set delay [expr { $check eq "setup" ? "max" : "min" }]
set tag "$::env(FLAT_MODE)_$::env(FLAT_CORNER)_$check"
set path_count 2000
set paths [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count $path_count \
             -endpoint_path_count 1 -unique_paths_to_endpoint]

set worst [dict create top {} lane {} crossing {}]
set worst_path [dict create]
set violations [dict create top 0 lane 0 crossing 0]
set total_negative 0.0
set shown 0
puts "worst $check paths ($::env(FLAT_MODE), $::env(FLAT_CORNER))"
puts [format "  %10s  %-9s  %-22s  %-22s  %s" "slack ps" "class" "clocks" "route" "start -> end"]
foreach path_end $paths {
  set slack [get_property $path_end slack]
  if { $slack eq "" || $slack eq "INF" } {
    continue
  }
  set route [path_route $path_end]
  set class [path_class $route]
  if { $class eq "unknown" } {
    fail "path to [get_full_name [get_property $path_end endpoint]] not traced to its startpoint"
    continue
  }
  if { [dict get $worst $class] eq "" || $slack < [dict get $worst $class] } {
    dict set worst $class $slack
    dict set worst_path $class $path_end
  }
  if { $slack < 0 } {
    dict incr violations $class
    set total_negative [expr { $total_negative + $slack }]
  }
  if { $shown < 15 } {
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    set clocks "[get_name [get_property $path_end startpoint_clock]]>[get_name [get_property $path_end endpoint_clock]]"
    puts [format "  %10.1f  %-9s  %-22s  %-22s  %s -> %s" $slack $class $clocks $route $start $end]
    incr shown
  }
}
if { [llength $paths] == 0 } {
  fail "no constrained $check path"
}

puts "summary $check ($::env(FLAT_MODE), $::env(FLAT_CORNER)), worst $path_count endpoints of each path group"
foreach class {top lane crossing} {
  set value [dict get $worst $class]
  puts [format "  %-9s worst %10s ps  violating endpoints %5d" $class \
          [expr { $value eq "" ? "none" : [format %.1f $value] }] [dict get $violations $class]]
}
# Worst path of each class in full
foreach class {top lane crossing} {
  if { ![dict exists $worst_path $class] } {
    continue
  }
  set path_end [dict get $worst_path $class]
  puts "\nworst $class path"
  sta::report_path_end $path_end
}

set wns ""
foreach class {top lane crossing} {
  set value [dict get $worst $class]
  if { $value ne "" } {
    puts [format "FIGURE flat_%s_%s_wns_ps %.1f" $tag $class $value]
    if { $wns eq "" || $value < $wns } {
      set wns $value
    }
  }
}
if { $wns ne "" } {
  puts [format "FIGURE flat_%s_wns_ps %.1f" $tag $wns]
  puts [format "FIGURE flat_%s_tns_ps %.1f" $tag $total_negative]
  if { $wns < 0 } {
    fail [format "%s slack %.1f ps in %s at %s" $check $wns $::env(FLAT_MODE) $::env(FLAT_CORNER)]
  }
}

judge_and_exit
