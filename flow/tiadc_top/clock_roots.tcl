# ------------------------------------------------------------------------------
# clock_roots.tcl  Top clock roots, switch flops and SRAM clocks before CTS
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set db [ord::get_db]
set buffer_master [$db findMaster $::env(CLOCK_SOURCE_BUFFER)]

# Clock wires are estimated on M5, where the router puts the trunks; the
# platform's figure is almost three times M5's resistance.
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------------------
# Placement regions
# ------------------------------------------------------------------------------
# The regions served global placement. Kept, they would have the legaliser
# push every tree and repair buffer of no group out of the FIFO bands, away
# from the registers that it drives.
set regions 0
foreach group [$block getGroups] {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  if { $region != "NULL" } {
    odb::dbRegion_destroy $region
    incr regions
  }
}
utl::info FLW 974 "$regions placement regions removed."

# ------------------------------------------------------------------------------
# Root nets
# ------------------------------------------------------------------------------
# The DSP switch's and the PCLK multiplexer's outputs and each lane's out_clk
# get names that the reports and the later steps use.
foreach { inst_name net_name } $::env(CLOCK_ROOTS) {
  set inst [$block findInst $inst_name]
  if { $inst == "NULL" } {
    utl::error FLW 970 "Clock root $inst_name not found."
  }
  set net [[$inst findITerm Y] getNet]
  $net rename $net_name
  $net setSigType CLOCK
}

foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "tiadc_lane" } {
    regexp {u_lane(\d)$} [$inst getName] -> lane
    set net [[$inst findITerm out_clk] getNet]
    $net rename lane_clock_$lane
    $net setSigType CLOCK
  }
}

# ------------------------------------------------------------------------------
# DSP switch flops on the raw sources
# ------------------------------------------------------------------------------
# The switch's own flops on each synthesizer clock move behind a buffer, on a
# net of their own that gets a small tree. The clock gates stay on the port
# net, so that the tree for those flops never delays the DSP domain.
foreach name $::env(CLOCK_SOURCE_PORTS) {
  set source_net [[$block findBTerm $name] getNet]
  set flop_net [odb::dbNet_create $block ${name}_flops]
  $flop_net setSigType CLOCK
  set moved 0
  foreach iterm [$source_net getITerms] {
    set inst [$iterm getInst]
    if { [[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]] } {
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
  utl::info FLW 971 "$name: $moved flops moved behind [$buffer getName]."
}

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the capture registers. Their clock pins are taken off the DSP
# clock here and hung on the register tree after it is built (post_cts.tcl).
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != $::env(SRAM_NAME) } {
    continue
  }
  set iterm [$inst findITerm $::env(SRAM_CLOCK_PIN)]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    utl::error FLW 972 "SRAM [$inst getName] has no clock."
  }
  lappend ::sram_clock_pins [list [$inst getName] [$net getName]]
  $iterm disconnect
}
utl::info FLW 973 "[llength $::sram_clock_pins] SRAM clock pins taken off the tree."

source $::env(TOP_FLOW_DIR)/clock_lvt.tcl
detailed_placement
