# ------------------------------------------------------------------------------
# scan_clock.tcl  A balanced scan_clk distribution to the clock roots
# ------------------------------------------------------------------------------

# In shift, scan_clk reaches every register through a clock root: the test
# input of each lane (a pin on the lane's north edge), of the DSP clock switch
# and of the PCLK multiplexer. The functional constraints, which the flow
# repairs with, do not define SCAN_CLK, so placement buffered scan_clk as a
# long data net: a chain from the west edge that reached lane 0 after 33 ps
# and lane 7 hundreds of picoseconds later (first routed top). That chain is
# taken out here and replaced by a tree whose every branch has the same
# number of stages and, for the lanes, the same wire length: a trunk from the
# port to a root at the middle of the lane row, one branch to each half of
# the row, one to each pair of lanes, and a branch of as many stages to the
# DSP and PCLK roots. The tree is left alone by the later repair.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_port [$block findBTerm $::env(SCAN_CLOCK_PORT)]
if { $scan_port == "NULL" } {
  utl::error FLW 990 "Scan clock port $::env(SCAN_CLOCK_PORT) not found."
}
set scan_port_net [$scan_port getNet]
foreach name {SCAN_CLOCK_ROOT_BUFFER SCAN_CLOCK_BRANCH_BUFFER SCAN_CLOCK_LEAF_BUFFER SCAN_CLOCK_DELAY_BUFFER} {
  set ::scan_masters($name) [$db findMaster $::env($name)]
  if { $::scan_masters($name) == "NULL" } {
    utl::error FLW 991 "$name $::env($name) not found."
  }
}

# ------------------------------------------------------------------------------
# The buffers that placement left on the net, and the pins they reach
# ------------------------------------------------------------------------------
proc scan_buffers_below { net } {
  set cells {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [string match INV* $master] } {
      utl::error FLW 992 "Inverter [$inst getName] on the scan clock; the tree assumes buffers only."
    }
    if { [string match BUF* $master] } {
      lappend cells $inst
      lappend cells {*}[scan_buffers_below [[$inst findITerm Y] getNet]]
    }
  }
  return $cells
}

set old_cells [scan_buffers_below $scan_port_net]
set old_nets [lmap inst $old_cells { [$inst findITerm Y] getNet }]
set scan_sinks {}
foreach net [concat [list $scan_port_net] $old_nets] {
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [lsearch -exact $old_cells [$iterm getInst]] < 0 } {
      lappend scan_sinks $iterm
    }
  }
}
foreach inst $old_cells net $old_nets {
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
utl::info FLW 993 "Scan clock: [llength $old_cells] buffers taken out, [llength $scan_sinks] pins to reach."

# ------------------------------------------------------------------------------
# Sinks by group
# ------------------------------------------------------------------------------
proc pin_centre { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

set die [$block getDieArea]
set middle_x [expr { ([$die xMin] + [$die xMax]) / 2 }]
set west {}
set east {}
set core {}
set lane_top 0
foreach iterm $scan_sinks {
  lassign [pin_centre $iterm] x y
  if { [[[$iterm getInst] getMaster] isBlock] } {
    set lane_top [expr { max($lane_top, $y) }]
    if { $x < $middle_x } {
      lappend west [list $x $y $iterm]
    } else {
      lappend east [list $x $y $iterm]
    }
  } else {
    lappend core [list $x $y $iterm]
  }
}
if { [llength $west] != 4 || [llength $east] != 4 || [llength $core] == 0 } {
  utl::error FLW 994 "Scan clock: expected four lanes on each side and other roots,\
    found [llength $west] west, [llength $east] east and [llength $core] others."
}
set west [lsort -real -index 0 $west]
set east [lsort -real -index 0 $east]

# Buffers stand in the band just north of the lanes, above their pins
set band_y [expr { $lane_top + [ord::microns_to_dbu 3.0] }]

set ::scan_index 0
set ::scan_tree {}
proc scan_buffer { kind x y input } {
  set inst [odb::dbInst_create [ord::get_db_block] $::scan_masters($kind) scan_clock_buffer_$::scan_index]
  set net [odb::dbNet_create [ord::get_db_block] scan_clock_$::scan_index]
  incr ::scan_index
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr { round($x) }] [expr { round($y) }]
  $inst setPlacementStatus PLACED
  lappend ::scan_tree $inst $net
  return $net
}

proc mean_x { entries } {
  return [expr { [tcl::mathop::+ {*}[lmap entry $entries { lindex $entry 0 }]] / double([llength $entries]) }]
}

# ------------------------------------------------------------------------------
# Trunk and tree
# ------------------------------------------------------------------------------
# Trunk: repeaters from the port along the band to the root; their delay is
# common to every branch.
set box [$scan_port getBBox]
set port_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
set port_y [expr { max(([$box yMin] + [$box yMax]) / 2, $band_y) }]
set root_x [expr { ([mean_x $west] + [mean_x $east]) / 2 }]
set step [ord::microns_to_dbu $::env(SCAN_CLOCK_TRUNK_STEP)]
set net $scan_port_net
set x [expr { $port_x + [ord::microns_to_dbu 2.0] }]
set y $port_y
while { $root_x - $x > $step } {
  set net [scan_buffer SCAN_CLOCK_ROOT_BUFFER $x $y $net]
  set x [expr { $x + $step }]
}
set root_net [scan_buffer SCAN_CLOCK_ROOT_BUFFER $root_x $band_y $net]

# Halves and pairs of the lane row
foreach side [list $west $east] {
  set half_net [scan_buffer SCAN_CLOCK_BRANCH_BUFFER [mean_x $side] $band_y $root_net]
  foreach pair [list [lrange $side 0 1] [lrange $side 2 3]] {
    set pair_net [scan_buffer SCAN_CLOCK_LEAF_BUFFER [mean_x $pair] $band_y $half_net]
    foreach entry $pair {
      [lindex $entry 2] connect $pair_net
    }
  }
}

# The DSP and PCLK roots: a branch out to the west half's branch point and
# back, then a leaf buffer beside each root. A lane's registers sit its own
# tree's latency behind its pin, about as far as the DSP registers behind the
# DSP multiplexer, so these roots must see scan_clk no earlier than the lane
# pins. A branch at the root reached them 82 ps earlier at FF (third routed
# top), and the converter ports' shift budgets, which count from the top
# registers' mean, then missed hold in every lane. With the detour, whose
# wire follows the lane branches across corners, they see it 36 ps later.
#
# The PCLK tree is about two stages shallower than the DSP tree, so in shift
# the PCLK registers saw scan_clk 105 ps (SS) and 65 ps (FF) before the DSP
# registers (top-route-4), against the 80 ps skew limit of the top's own
# SCAN_CLK registers. Its leaf buffer therefore follows a string of
# SCAN_CLOCK_PCLK_DELAY_STAGES small buffers, whose delay scales across
# corners as the missing tree stages do.
#
# SCAN_CLOCK_CORE_DETOUR is the share of the way to the west half's branch
# point that the detour goes. At 0.6 the top's registers saw scan_clk about
# 35 ps (SS) earlier, but then before the lanes' registers, and the
# converter inputs' shift budgets, counted from the top's registers, missed
# hold by up to 12 ps at FF on a trial layout. The whole detour is kept.
#
# The tree builder may copy a root's test multiplexer to share out its loads:
# the copy has the root's inputs, scan_clk apart, and drives part of the
# root's registers. Each copy gets the branch of its root, delay
# string included: a copy of the PCLK multiplexer without it drives its
# registers some 130 ps at SS before the other PCLK registers in shift.
proc scan_root_of { iterm roots } {
  set inst [$iterm getInst]
  foreach root $roots {
    if { [$inst getName] == [$root getName] } {
      return [$root getName]
    }
  }
  set scan_pin [[$iterm getMTerm] getName]
  foreach root $roots {
    if { [$root findITerm $scan_pin] == "NULL" } {
      continue
    }
    set same 1
    set inputs 0
    foreach pin [$inst getITerms] {
      set pin_name [[$pin getMTerm] getName]
      if { ![$pin isInputSignal] || $pin_name eq $scan_pin } {
        continue
      }
      set root_pin [$root findITerm $pin_name]
      if { $root_pin == "NULL" || [$pin getNet] == "NULL" || [$root_pin getNet] != [$pin getNet] } {
        set same 0
        break
      }
      incr inputs
    }
    if { $same && $inputs > 0 } {
      return [$root getName]
    }
  }
  return ""
}

set scan_roots {}
foreach { name kind } $::env(SCAN_ROOTS) {
  set root [$block findInst $name]
  if { $root == "NULL" } {
    utl::error FLW 997 "Scan clock: clock root $name not found."
  }
  lappend scan_roots $root
}

set detour_x [expr { $root_x + $::env(SCAN_CLOCK_CORE_DETOUR) * ([mean_x $west] - $root_x) }]
set core_net [scan_buffer SCAN_CLOCK_BRANCH_BUFFER $detour_x $band_y $root_net]
foreach entry $core {
  lassign $entry x y iterm
  set net $core_net
  set root_name [scan_root_of $iterm $scan_roots]
  if { $root_name eq "" } {
    utl::error FLW 998 "Scan clock: [[$iterm getInst] getName] is neither a clock root nor a copy of one."
  }
  if { $root_name ne [[$iterm getInst] getName] } {
    utl::info FLW 999 "Scan clock: [[$iterm getInst] getName] is a copy of $root_name and gets its branch."
  }
  if { $root_name == $::env(SCAN_PCLK_ROOT) } {
    for { set stage 0 } { $stage < $::env(SCAN_CLOCK_PCLK_DELAY_STAGES) } { incr stage } {
      set net [scan_buffer SCAN_CLOCK_DELAY_BUFFER $x $y $net]
    }
  }
  $iterm connect [scan_buffer SCAN_CLOCK_LEAF_BUFFER $x $y $net]
}
foreach entry [concat $west $east $core] {
  utl::info FLW 995 "Scan clock to [[[lindex $entry 2] getInst] getName]/[[[lindex $entry 2] getMTerm] getName]\
    at ([format %.1f [ord::dbu_to_microns [lindex $entry 0]]], [format %.1f [ord::dbu_to_microns [lindex $entry 1]]]) um."
}
foreach object $::scan_tree {
  $object setDoNotTouch 1
}
utl::info FLW 996 "Scan clock: $::scan_index buffers in the new tree."
