# ------------------------------------------------------------------------------
# placed_gate.tcl  Constraint, placement and supply gate after placement
# ------------------------------------------------------------------------------
# Run by the layout tool with GATE_DESIGN (.odb, or .def with GATE_LEFS),
# GATE_LIBS, GATE_MODE and GATE_SDC. GATE_LAYOUT=1 adds the placement and
# supply checks, which do not depend on the mode. Every fault prints one FAIL
# line, and the script exits 1 if there is any.

set faults 0

proc fault { check text } {
  global faults
  incr faults
  puts "FAIL  $check  $text"
}

proc passed { check text } {
  puts "PASS  $check  $text"
}

# Lines of a captured report that start with a keyword, and the indented
# names listed under each of them
proc listed_names { text keyword } {
  set names {}
  set inside 0
  foreach line [split $text "\n"] {
    if { [string match "${keyword}*" $line] } {
      set inside 1
    } elseif { $inside && [regexp {^\s+(\S+)} $line -> name] } {
      lappend names $name
    } else {
      set inside 0
    }
  }
  return $names
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
foreach library $::env(GATE_LIBS) {
  read_liberty $library
}

set design $::env(GATE_DESIGN)
if { [file extension $design] eq ".def" } {
  foreach lef $::env(GATE_LEFS) {
    read_lef $lef
  }
  read_def $design
} else {
  read_db $design
}
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Constraints of the mode
# ------------------------------------------------------------------------------
# Every warning while the SDC is read is fatal: most of them are an object
# that a command's pattern did not match, which leaves the command without
# effect.
set mode $::env(GATE_MODE)
set sdc_mode $mode
set ::clock_tree_built 0

utl::redirectStringBegin
set read_failed [catch { read_sdc $::env(GATE_SDC) } message]
set sdc_log [utl::redirectStringEnd]
puts -nonewline $sdc_log

if { $read_failed } {
  fault sdc "$mode: $::env(GATE_SDC) stopped: $message"
}
set warnings [regexp -all -line {^\[WARNING} $sdc_log]
if { $warnings > 0 } {
  fault sdc "$mode: $warnings warnings while reading $::env(GATE_SDC)"
} elseif { !$read_failed } {
  passed sdc "$mode: $::env(GATE_SDC) read without warnings"
}

# ------------------------------------------------------------------------------
# Unconstrained endpoints
# ------------------------------------------------------------------------------
# check_setup also lists three kinds of pin that are not faults, and these are
# taken off its list: a port that is the source of a clock (the forwarded
# out_clk), which carries that clock and no data; a pin of a register whose
# clock is held constant in the mode, which never captures; and a pin that a
# set_max_delay bounds from an asynchronous input, which the timer does time.
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}

proc idle_register { pin } {
  set cell [get_cells -quiet -of_objects $pin]
  if { [llength $cell] == 0 } {
    return 0
  }
  foreach clock_pin [get_pins -of_objects $cell -filter "is_clock==1"] {
    if { [sta::pin_sim_logic_value $clock_pin] in {0 1} } {
      return 1
    }
  }
  return 0
}

utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
set setup_log [utl::redirectStringEnd]
puts -nonewline $setup_log

set unconstrained {}
foreach name [listed_names $setup_log "Warning: There "] {
  if { [lsearch -exact $clock_sources $name] >= 0 } {
    continue
  }
  set pin [sta::find_pin $name]
  if { $pin eq "NULL" || $pin eq "" } {
    lappend unconstrained $name
  } elseif { [sta::pin_sim_logic_value $pin] in {0 1} || [idle_register $pin] } {
    continue
  } elseif { [llength [find_timing_paths -to $pin -path_delay max]] == 0 } {
    lappend unconstrained $name
  }
}
if { [llength $unconstrained] > 0 } {
  fault constrained "$mode: [llength $unconstrained] unconstrained endpoints or unclocked registers, first [lrange $unconstrained 0 3]"
} else {
  passed constrained "$mode: every endpoint constrained, every register clocked"
}
if { [regexp -line {^Warning: There .* (loop|generated)} $setup_log] } {
  fault constrained "$mode: combinational loops or generated clocks without a master"
}

if { $::env(GATE_LAYOUT) != 1 } {
  exit [expr { $faults > 0 }]
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
if { [catch { check_placement -verbose } message] } {
  fault placement "check_placement: $message"
} else {
  passed placement "check_placement found no fault"
}

# Macros are placed and fixed, whole inside the core, on the manufacturing
# grid and clear of each other
set tech [ord::get_db_tech]
set grid [expr { [$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1 }]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
set macro_faults 0
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    fault macros "$name is [$inst getPlacementStatus], not fixed"
    incr macro_faults
    continue
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
       || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    fault macros "$name lies outside the core"
    incr macro_faults
  }
  if { [$box xMin] % $grid || [$box yMin] % $grid } {
    fault macros "$name is off the manufacturing grid"
    incr macro_faults
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { [string compare $name [$other getName]] < 0
         && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
         && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      fault macros "$name overlaps [$other getName]"
      incr macro_faults
    }
  }
}
if { $macro_faults == 0 } {
  passed macros "[llength $macros] macros fixed inside the core"
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------
# Each power and ground pin of every instance is on a supply net of its own
# kind, and each supply net reaches a port and has the grid's wires.
set open_pins {}
set supply_nets {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if { $kind ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] ne $kind } {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    } else {
      dict set supply_nets [$net getName] $net
    }
  }
}
if { [llength $open_pins] > 0 } {
  fault supply "[llength $open_pins] supply pins unconnected, first [lrange $open_pins 0 3]"
} else {
  passed supply "every supply pin on a supply net of its kind"
}

foreach name [dict keys $supply_nets] {
  set net [dict get $supply_nets $name]
  if { [llength [$net getBTerms]] == 0 } {
    fault supply "supply net $name has no port"
  }
  if { [llength [$net getSWires]] == 0 } {
    fault supply "supply net $name has no grid wires"
  }
}

exit [expr { $faults > 0 }]
