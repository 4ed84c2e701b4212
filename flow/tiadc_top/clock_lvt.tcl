# ------------------------------------------------------------------------------
# clock_lvt.tcl  Every cell of the clock network made LVT
# ------------------------------------------------------------------------------

# Repair buffers the long nets from the clock ports with any Vt, and sizes
# the clock switches' gates and the tree builder's copies of them for speed,
# SLVT among them. From every clock port and every lane's out_clk, each
# combinational cell up to the registers, through the clock gates, is made
# LVT, like the tree.
set block [ord::get_db_block]
set db [ord::get_db]

proc clock_network_cells { net } {
  set found {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { [$master isBlock] || [dict exists $::clock_cells_seen $inst] } {
      continue
    }
    set gate [string match ICG* [$master getName]]
    if { !$gate && [$inst findITerm CLK] != "NULL" } {
      continue
    }
    if { $gate && [[$iterm getMTerm] getName] != "CLK" } {
      continue
    }
    dict set ::clock_cells_seen $inst 1
    lappend found $inst
    foreach output [$inst getITerms] {
      if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
        lappend found {*}[clock_network_cells [$output getNet]]
      }
    }
  }
  return $found
}

set ::clock_cells_seen {}
set roots {}
foreach name $::env(CLOCK_INPUT_PORTS) {
  foreach bterm [$block getBTerms] {
    if { [string match $name [$bterm getName]] && [$bterm getNet] != "NULL" } {
      lappend roots [$bterm getNet]
    }
  }
}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "tiadc_lane" } {
    lappend roots [[$inst findITerm out_clk] getNet]
  }
}

set swapped 0
set cells 0
foreach net $roots {
  foreach inst [clock_network_cells $net] {
    incr cells
    set master_name [[$inst getMaster] getName]
    if { [regexp {^(.+)_ASAP7_75t_(R|SL)$} $master_name -> cell] } {
      set lvt [$db findMaster ${cell}_ASAP7_75t_L]
      if { $lvt == "NULL" } {
        utl::error FLW 975 "No LVT master for $master_name in the clock network."
      }
      $inst swapMaster $lvt
      incr swapped
    }
  }
}
utl::info FLW 976 "$swapped of $cells clock network cells made LVT."
