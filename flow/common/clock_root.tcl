# ------------------------------------------------------------------------------
# clock_root.tcl  Clock switch output, forwarded clock and scan clock buffer
# ------------------------------------------------------------------------------

# The tree builder gets the switch's output net by the name CLOCK_ROOT_NET.
# The forwarded clock port leaves on a buffer at the switch, ahead of the
# tree, and every buffer between a clock port and the switch is made LVT,
# like the tree.
set block [ord::get_db_block]
set db [ord::get_db]

set switch_mux [$block findInst $::env(CLOCK_SWITCH_OUTPUT)]
if { $switch_mux == "NULL" } {
  utl::error FLW 941 "Clock switch output $::env(CLOCK_SWITCH_OUTPUT) not found."
}
set root_net [[$switch_mux findITerm Y] getNet]
$root_net rename $::env(CLOCK_ROOT_NET)
$root_net setSigType CLOCK

# ------------------------------------------------------------------------------
# Forwarded clock
# ------------------------------------------------------------------------------
set forward_master [$db findMaster $::env(CLOCK_FORWARD_BUFFER)]
set port [$block findBTerm $::env(FORWARDED_CLOCK_PORT)]
set port_net [$port getNet]
set port_driver [$port_net getFirstOutput]

if { $port_net == $root_net } {
  set forward_net [odb::dbNet_create $block forward_clock]
  $port disconnect
  $port connect $forward_net
  set forward_buffer [odb::dbInst_create $block $forward_master forward_clock_buffer]
  [$forward_buffer findITerm A] connect $root_net
  [$forward_buffer findITerm Y] connect $forward_net
  lassign [$switch_mux getLocation] x y
  $forward_buffer setLocation $x $y
  $forward_buffer setPlacementStatus PLACED
} elseif { $port_driver != "NULL" && [[[$port_driver getInst] findITerm A] getNet] == $root_net } {
  set forward_buffer [$port_driver getInst]
  $forward_buffer swapMaster $forward_master
} else {
  utl::error FLW 942 "$::env(FORWARDED_CLOCK_PORT) is neither on the switch output nor on one buffer from it."
}
$forward_buffer setDoNotTouch 1

# The root beside the forwarded clock's pin
# out_clk leaves from the root, so any wire between the two would delay it and
# bring back hold repair at the top's FIFO. The switch's output multiplexer
# and the forwarded clock's buffer are therefore placed at the pin, whatever
# the placer chose; the tree is built from there.
set pin_box [$port getBBox]
set root_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
set root_y [expr { [$pin_box yMin] - [ord::microns_to_dbu $::env(CLOCK_ROOT_PIN_DISTANCE)] }]
$switch_mux setLocation $root_x $root_y
$forward_buffer setLocation $root_x $root_y
$forward_buffer setPlacementStatus PLACED

# ------------------------------------------------------------------------------
# Raw sources
# ------------------------------------------------------------------------------
# The switch's own flops on each raw source move behind a buffer, on a net
# of their own that gets its own small tree. The clock gate stays on the
# port net, so that a late tree for those flops never delays the lane.
set buffer_master [$db findMaster $::env(CLOCK_FORWARD_BUFFER)]
foreach name $::env(CLOCK_SOURCE_PORTS) {
  set source_net [[$block findBTerm $name] getNet]
  set flop_net [odb::dbNet_create $block ${name}_flops]
  $flop_net setSigType CLOCK
  set moved 0
  foreach iterm [$source_net getITerms] {
    if { [[$iterm getInst] isBlock] || [string match ICG* [[[$iterm getInst] getMaster] getName]] } {
      continue
    }
    if { [$iterm isInputSignal] || [$iterm getSigType] == "CLOCK" } {
      $iterm disconnect
      $iterm connect $flop_net
      incr moved
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master ${name}_flops_buffer]
  [$buffer findITerm A] connect $source_net
  [$buffer findITerm Y] connect $flop_net
  lassign [[[lindex [$flop_net getITerms] 0] getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 943 "$name: $moved flops moved behind [$buffer getName]."
}

# ------------------------------------------------------------------------------
# Port buffers on the clock inputs
# ------------------------------------------------------------------------------
set swapped 0
foreach name $::env(CLOCK_INPUT_PORTS) {
  foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if { [regexp {^(BUFx[0-9a-z]+)_ASAP7_75t_(R|SL)$} $master_name -> size] } {
      $inst swapMaster [$db findMaster ${size}_ASAP7_75t_L]
      incr swapped
    }
  }
}

detailed_placement

utl::info FLW 940 "Clock root [$root_net getName], [$port getName] on [$forward_buffer getName],\
  $swapped clock port buffers made LVT."
