# ------------------------------------------------------------------------------
# post_cts.tcl  SRAM and scan clocks, then repair of every mode
# ------------------------------------------------------------------------------

# Each SRAM's clock comes from a buffer beside the leaf buffer of the DSP
# register nearest to it, so the SRAM is clocked with the capture registers
# that write it. scan_clk gets its own tree (scan_clock.tcl).
set block [ord::get_db_block]
set db [ord::get_db]

# ------------------------------------------------------------------------------
# Converter clocks
# ------------------------------------------------------------------------------
# Each converter clock port meets its lane's clock pin at the die edge, under
# the lane, where there are no rows. The tree builder still puts a buffer on
# that net, which it can place only beside the lane (up to 300 um away for
# lanes 3 and 4), so every buffer between the port and the lane is taken out
# again, with the tree's wide rule, which leaves the port pin no access point.
proc tree_cells_below { net } {
  set cells {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]] } {
      lappend cells $inst
      lappend cells {*}[tree_cells_below [[$inst findITerm Y] getNet]]
    }
  }
  return $cells
}

set removed 0
foreach bterm [$block getBTerms] {
  if { ![regexp $::env(CONVERTER_CLOCK_PORTS) [$bterm getName]] } {
    continue
  }
  set port_net [$bterm getNet]
  set cells [tree_cells_below $port_net]
  set sinks {}
  foreach inst $cells {
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if { [$iterm isInputSignal] && [lsearch -exact $cells [$iterm getInst]] < 0 } {
        lappend sinks $iterm
      }
    }
  }
  foreach inst $cells {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
  foreach iterm $sinks {
    $iterm connect $port_net
  }
  $port_net setNonDefaultRule NULL
}
utl::info FLW 982 "$removed tree cells removed from the converter clock nets."

# ------------------------------------------------------------------------------
# DSP switch gates
# ------------------------------------------------------------------------------
# The tree builder puts a root buffer on each synthesizer clock port, ahead of
# the switch's clock gate as well as the buffers of the switch's own flops.
# Each gate goes back onto the port net, which saves that buffer's delay in
# the DSP domain (its latest register read 355.0 ps at SS in func_lo, against
# the 350 ps limit, in the second routed top).
foreach name $::env(CLOCK_SOURCE_PORTS) {
  set port_net [[$block findBTerm $name] getNet]
  foreach iterm [$port_net getITerms] {
    set root [$iterm getInst]
    if { ![$iterm isInputSignal] || ![string match BUF* [[$root getMaster] getName]] } {
      continue
    }
    foreach load [[[$root findITerm Y] getNet] getITerms] {
      if { [$load isInputSignal] && [string match ICG* [[[$load getInst] getMaster] getName]] } {
        $load disconnect
        $load connect $port_net
        utl::info FLW 986 "[[$load getInst] getName] clocked from $name, ahead of [$root getName]."
      }
    }
  }
}

# ------------------------------------------------------------------------------
# SRAM clocks
# ------------------------------------------------------------------------------
# The tree is walked down from the DSP switch's merge gate through every
# combinational cell, since the tree builder may copy the test multiplexer
# behind it.
proc dsp_tree_nets { net } {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isInputSignal] || [$inst findITerm CLK] != "NULL" || [[$inst getMaster] isBlock] } {
      continue
    }
    foreach output [$inst getITerms] {
      if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
        lappend nets {*}[dsp_tree_nets [$output getNet]]
      }
    }
  }
  return $nets
}

set merge [$block findInst $::env(DSP_CLOCK_MERGE)]
if { $merge == "NULL" } {
  utl::error FLW 983 "DSP clock merge gate $::env(DSP_CLOCK_MERGE) not found."
}
set leaf_pins {}
foreach net [dsp_tree_nets [[$merge findITerm Y] getNet]] {
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]] } {
      set box [$iterm getBBox]
      lappend leaf_pins [list $net [$box xMin] [$box yMin]]
    }
  }
}
if { [llength $leaf_pins] == 0 } {
  utl::error FLW 980 "No register on the DSP tree below $::env(DSP_CLOCK_MERGE)."
}

# Each SRAM gets a buffer of its own, driven from the net that feeds the
# leaf buffer of its nearest register, so that its clock passes as many
# stages as the registers beside it. Hung on the leaf net itself, its 25 fF
# pin slowed that leaf and became the latest DSP sink (358.5 ps at SS against
# the 350 ps limit, in the first routed top).
set sram_buffer_master [$db findMaster $::env(SRAM_CLOCK_BUFFER)]
if { $sram_buffer_master == "NULL" } {
  utl::error FLW 984 "SRAM clock buffer $::env(SRAM_CLOCK_BUFFER) not found."
}
set index 0
foreach entry $::sram_clock_pins {
  lassign $entry inst_name old_net
  set iterm [[$block findInst $inst_name] findITerm $::env(SRAM_CLOCK_PIN)]
  set box [$iterm getBBox]
  set best_net "NULL"
  set best 1e18
  foreach pin $leaf_pins {
    lassign $pin net x y
    set distance [expr { abs($x - [$box xMin]) + abs($y - [$box yMin]) }]
    if { $distance < $best } {
      set best $distance
      set best_net $net
    }
  }
  set leaf_driver "NULL"
  foreach leaf_iterm [$best_net getITerms] {
    if { [$leaf_iterm isOutputSignal] } {
      set leaf_driver [$leaf_iterm getInst]
    }
  }
  if { $leaf_driver == "NULL" || ![string match BUF* [[$leaf_driver getMaster] getName]] } {
    utl::error FLW 985 "The leaf net [$best_net getName] of $inst_name has no buffer as driver."
  }
  set feed_net [[$leaf_driver findITerm A] getNet]
  set sram_net [odb::dbNet_create $block sram_clock_$index]
  $sram_net setSigType CLOCK
  set buffer [odb::dbInst_create $block $sram_buffer_master sram_clock_buffer_$index]
  [$buffer findITerm A] connect $feed_net
  [$buffer findITerm Y] connect $sram_net
  $iterm connect $sram_net
  # Beside the leaf buffer that it copies; legalised with the repair below
  lassign [$leaf_driver getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 981 "$inst_name clocked by [$buffer getName] from [$feed_net getName],\
    beside [$leaf_driver getName], [format %.1f [ord::dbu_to_microns $best]] um from its nearest register."
  incr index
}

source $::env(TOP_FLOW_DIR)/scan_clock.tcl

# ------------------------------------------------------------------------------
# Repair of every mode
# ------------------------------------------------------------------------------
# As the common step, with the top's scenes (modes.tcl). Port budgets follow
# the tree, so the constraints are read again with the tree built.
source $::env(COMMON_FLOW_DIR)/dont_use.tcl
source $::env(TOP_FLOW_DIR)/repair_settings.tcl
set ::clock_tree_built 1
source $::env(TOP_FLOW_DIR)/modes.tcl
estimate_parasitics -placement

repair_timing_helper -setup
repair_timing_helper -hold
source $::env(TOP_FLOW_DIR)/clock_lvt.tcl

detailed_placement
check_placement -verbose
estimate_parasitics -placement

source $::env(COMMON_FLOW_DIR)/report_modes.tcl
report_clock_skew
report_clock_latency

write_def $::env(RESULTS_DIR)/4_cts.def
