# ------------------------------------------------------------------------------
# clock_lvt.tcl  Buffers on the clock ports' nets made LVT
# ------------------------------------------------------------------------------

# Repair buffers the long nets from the clock ports (scan_clk to every lane
# and root, pclk, the synthesizer clocks) with any Vt. Every buffer and
# inverter between a clock port and the first non-buffer cell is made LVT,
# like the tree.
set block [ord::get_db_block]
set db [ord::get_db]

proc clock_port_repeaters { net } {
  set found {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] } {
      lappend found $inst
      lappend found {*}[clock_port_repeaters [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

set swapped 0
foreach name $::env(CLOCK_INPUT_PORTS) {
  foreach bterm [$block getBTerms] {
    if { ![string match $name [$bterm getName]] || [$bterm getNet] == "NULL" } {
      continue
    }
    foreach inst [clock_port_repeaters [$bterm getNet]] {
      set master_name [[$inst getMaster] getName]
      if { [regexp {^(.+)_ASAP7_75t_(R|SL)$} $master_name -> cell] } {
        set lvt [$db findMaster ${cell}_ASAP7_75t_L]
        if { $lvt == "NULL" } {
          utl::error FLW 975 "No LVT master for $master_name on a clock port net."
        }
        $inst swapMaster $lvt
        incr swapped
      }
    }
  }
}
utl::info FLW 976 "$swapped buffers on clock port nets made LVT."
