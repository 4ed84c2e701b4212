# ------------------------------------------------------------------------------
# write_placed.tcl  Placed database written as DEF and Verilog
# ------------------------------------------------------------------------------
# Set PLACED_DB, PLACED_DEF and PLACED_VERILOG.

read_db $::env(PLACED_DB)
write_def $::env(PLACED_DEF)

# Cells with supply pins alone (taps, fill) have no logic to compare
set supply_only {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set signals 0
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ni {POWER GROUND} } {
      incr signals
    }
  }
  if { $signals == 0 && [lsearch -exact $supply_only [$master getName]] < 0 } {
    lappend supply_only [$master getName]
  }
}
write_verilog -remove_cells $supply_only $::env(PLACED_VERILOG)
