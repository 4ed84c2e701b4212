# ------------------------------------------------------------------------------
# port_buffers.tcl  A buffer at every signal port
# ------------------------------------------------------------------------------

# Timing repair can take out the buffers that the flow put on the ports. Each
# input whose net reaches anything but a buffer, and each output not driven
# by a buffer, gets one of PORT_BUFFER next to its pin. Clock ports are left
# to the tree.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(PORT_BUFFER)]

proc is_buffer { inst } {
  return [string match BUF* [[$inst getMaster] getName]]
}

# A bus bit's new net takes the bit as a suffix (cfg_addr[3] gives
# cfg_addr_3_buffered): a bracket inside a net name is read as a bus index by
# netlist and parasitics readers, which then miss the net.
proc plain_name { name } {
  return [string map {[ _ ] {}} $name]
}

set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  if { [$bterm getName] in $::env(CLOCK_INPUT_PORTS) } {
    continue
  }
  set direction [$bterm getIoType]
  set loads {}
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    } elseif { [$iterm isOutputSignal] } {
      set driver $iterm
    }
  }

  if { $direction == "INPUT" } {
    set bare {}
    foreach iterm $loads {
      if { ![is_buffer [$iterm getInst]] || [llength $loads] > 1 } {
        lappend bare $iterm
      }
    }
    if { [llength $bare] == 0 } {
      continue
    }
    set inner [odb::dbNet_create $block "[plain_name [$bterm getName]]_buffered"]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $inner
    }
    set buffer [odb::dbInst_create $block $master "port_buffer_$added"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } elseif { $direction == "OUTPUT" } {
    if { $driver == "NULL" || ([is_buffer [$driver getInst]] && [llength $loads] == 0) } {
      continue
    }
    set inner [odb::dbNet_create $block "[plain_name [$bterm getName]]_unbuffered"]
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

utl::info FLW 945 "Port buffers added: $added."
