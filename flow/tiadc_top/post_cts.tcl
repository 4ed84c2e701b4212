# ------------------------------------------------------------------------------
# post_cts.tcl  SRAM clocks on the register tree, then repair of every mode
# ------------------------------------------------------------------------------

# Each SRAM's clock pin joins the leaf net of the DSP register nearest to it,
# so the SRAM is clocked with the capture registers that write it. The
# common repair of every mode then follows.
set block [ord::get_db_block]

proc dsp_tree_nets { net } {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [regexp {^(BUF|INV)} [[$inst getMaster] getName]] } {
      lappend nets {*}[dsp_tree_nets [[$inst findITerm Y] getNet]]
    }
  }
  return $nets
}

set leaf_pins {}
foreach net [dsp_tree_nets [$block findNet $::env(DSP_CLOCK_NET)]] {
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]] } {
      set box [$iterm getBBox]
      lappend leaf_pins [list $net [$box xMin] [$box yMin]]
    }
  }
}
if { [llength $leaf_pins] == 0 } {
  utl::error FLW 980 "No register on the DSP tree $::env(DSP_CLOCK_NET)."
}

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
  $iterm connect $best_net
  utl::info FLW 981 "$inst_name clocked from [$best_net getName],\
    [format %.1f [ord::dbu_to_microns $best]] um from its nearest register."
}

source $::env(COMMON_FLOW_DIR)/post_cts.tcl
source $::env(TOP_FLOW_DIR)/clock_lvt.tcl
