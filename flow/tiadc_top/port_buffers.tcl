# ------------------------------------------------------------------------------
# port_buffers.tcl  A buffer at every top port but the converter ports
# ------------------------------------------------------------------------------

# As the common step, which buffers every signal port. The converter ports
# meet their lane's pins at the die edge, under the lane, where no buffer can
# stand, and the clock ports are left to the tree. Every other input whose
# net reaches anything but one buffer, and every output not driven by one,
# gets a PORT_BUFFER next to its pin.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(PORT_BUFFER)]

set added 0
foreach bterm [$block getBTerms] {
  # A bus bit's new net takes the bit as a suffix (paddr[11] gives
  # paddr_11_buffered), since a bracket in a net name reads as a bus index.
  set name [$bterm getName]
  set plain [string map {[ _ ] {}} $name]
  set net [$bterm getNet]
  if { $net == "NULL" || [$net getSigType] in {POWER GROUND} || [regexp $::env(CONVERTER_PORTS) $name] } {
    continue
  }
  set clock 0
  foreach pattern $::env(CLOCK_INPUT_PORTS) {
    if { [string match $pattern $name] } {
      set clock 1
    }
  }
  if { $clock } {
    continue
  }

  set loads {}
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    } elseif { [$iterm isOutputSignal] } {
      set driver $iterm
    }
  }
  if { [$bterm getIoType] == "INPUT" } {
    # An unread input (paddr[1:0], byte address bits) needs no buffer
    if { [llength $loads] == 0 } {
      continue
    }
    if { [llength $loads] == 1 && [regexp {^(BUF|INV)} [[[[lindex $loads 0] getInst] getMaster] getName]] } {
      continue
    }
    set inner [odb::dbNet_create $block "${plain}_buffered"]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $inner
    }
    set buffer [odb::dbInst_create $block $master "port_buffer_$added"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } elseif { [$bterm getIoType] == "OUTPUT" } {
    if { $driver == "NULL" || ([regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]] && [llength $loads] == 0) } {
      continue
    }
    set inner [odb::dbNet_create $block "${plain}_unbuffered"]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    set buffer [odb::dbInst_create $block $master "port_buffer_$added"]
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  } else {
    continue
  }

  set box [$bterm getBBox]
  $buffer setLocation [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
  $buffer setPlacementStatus PLACED
  incr added
}

utl::info FLW 985 "Port buffers added: $added."
