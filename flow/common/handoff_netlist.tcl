# ------------------------------------------------------------------------------
# handoff_netlist.tcl  Gate netlist of a final layout
# ------------------------------------------------------------------------------

# Set HANDOFF_DB and HANDOFF_NETLIST.

read_db $::env(HANDOFF_DB)

# Masters without a signal pin (fill, decaps, taps) stay out of the netlist
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach term [$master getMTerms] {
      if { [$term getSigType] ni {POWER GROUND} } {
        incr signals
      }
    }
    if { $signals == 0 } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)
