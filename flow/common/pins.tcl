# ------------------------------------------------------------------------------
# pins.tcl  Procedures for ordered pin rows on die edges
# ------------------------------------------------------------------------------

# Port bits of a bus, lowest index first
proc bus_bits { name first last } {
  set bits {}
  for { set i $first } { $i <= $last } { incr i } {
    set port [get_ports -quiet "${name}\[$i\]"]
    if { [llength $port] != 1 } {
      utl::error FLW 901 "Port bit ${name}\[$i\] not found."
    }
    lappend bits "${name}\[$i\]"
  }
  return $bits
}

proc scalar_port { name } {
  if { [llength [get_ports -quiet $name]] != 1 } {
    utl::error FLW 902 "Port $name not found."
  }
  return [list $name]
}

# Places a west-to-east list of pins along the north or south die edge on
# evenly spaced tracks of a vertical layer; "-" leaves one position empty.
proc place_edge_row { pins edge layer x_first x_last pin_length } {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set pitch [ord::dbu_to_microns [$tech_layer getPitch]]
  set offset [ord::dbu_to_microns [$tech_layer getOffset]]
  set width [ord::dbu_to_microns [$tech_layer getWidth]]

  if { $edge == "south" } {
    set y [ord::dbu_to_microns [$die yMin]]
  } else {
    set y [ord::dbu_to_microns [$die yMax]]
  }

  set count [llength $pins]
  set step [expr { ($x_last - $x_first) / max(1, $count - 1) }]
  if { $step < 2 * $pitch } {
    utl::error FLW 903 "$count pins do not fit on the $edge edge between $x_first and $x_last um."
  }

  set position 0
  foreach pin $pins {
    if { $pin != "-" } {
      set x [expr { $x_first + $position * $step }]
      set track [expr { round(($x - $offset) / $pitch) }]
      set x [expr { $offset + $track * $pitch }]
      place_pin -pin_name $pin -layer $layer -location [list $x $y] \
        -pin_size [list $width $pin_length] -force_to_die_boundary
    }
    incr position
  }
}

# Every signal port must have a place
proc check_all_pins_placed { } {
  set unplaced {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [[$bterm getNet] getSigType] in {POWER GROUND} } {
      continue
    }
    if { [$bterm getFirstPinPlacementStatus] == "NONE" } {
      lappend unplaced [$bterm getName]
    }
  }
  if { [llength $unplaced] > 0 } {
    utl::error FLW 904 "[llength $unplaced] ports have no pin, such as [lindex $unplaced 0]."
  }
}

# Places a south-to-north list of pins along the west or east die edge on
# evenly spaced tracks of a horizontal layer; "-" leaves one position empty.
proc place_edge_column { pins edge layer y_first y_last pin_length } {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set pitch [ord::dbu_to_microns [$tech_layer getPitch]]
  set offset [ord::dbu_to_microns [$tech_layer getOffset]]
  set width [ord::dbu_to_microns [$tech_layer getWidth]]

  if { $edge == "west" } {
    set x [ord::dbu_to_microns [$die xMin]]
  } else {
    set x [ord::dbu_to_microns [$die xMax]]
  }

  set count [llength $pins]
  set step [expr { ($y_last - $y_first) / max(1, $count - 1) }]
  if { $step < 2 * $pitch } {
    utl::error FLW 905 "$count pins do not fit on the $edge edge between $y_first and $y_last um."
  }

  set position 0
  foreach pin $pins {
    if { $pin != "-" } {
      set y [expr { $y_first + $position * $step }]
      set track [expr { round(($y - $offset) / $pitch) }]
      set y [expr { $offset + $track * $pitch }]
      place_pin -pin_name $pin -layer $layer -location [list $x $y] \
        -pin_size [list $pin_length $width] -force_to_die_boundary
    }
    incr position
  }
}
