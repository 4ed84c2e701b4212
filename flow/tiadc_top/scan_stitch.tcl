# ------------------------------------------------------------------------------
# scan_stitch.tcl  Top scan chains by clock root and location
# ------------------------------------------------------------------------------

# Sourced after global placement. The lanes' chains pass through ports of
# their own; the top's scan flops form SCAN_CHAINS chains on the last scan
# ports. In shift every clock root (the PCLK test multiplexer, the DSP clock
# switch and each lane's out_clk) passes scan_clk, but each has its own tree,
# so a chain that goes from one root to the next passes a lockup latch on the
# clock of the flop before it. This differs from the lane's stitching, whose
# flops all hang on one switched clock.

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(SCAN_CHAINS)
set port_buffer [$db findMaster $::env(SCAN_PORT_BUFFER)]
set tree_buffer [$db findMaster $::env(SCAN_ENABLE_BUFFER)]
set lockup_master [$db findMaster $::env(SCAN_LOCKUP_LATCH)]

proc scan_net { block name } {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc place_at { inst x y } {
  $inst setLocation [expr { int($x) }] [expr { int($y) }]
  $inst setPlacementStatus PLACED
}

# ------------------------------------------------------------------------------
# Clock roots
# ------------------------------------------------------------------------------
# A flop's root is found by walking its clock net up through buffers,
# inverters and clock gates to the PCLK multiplexer, the DSP clock switch or
# a lane's out_clk.
set ::roots [dict create \
  $::env(SCAN_PCLK_ROOT) pclk \
  $::env(SCAN_DSP_ROOT)  dsp]

proc clock_root { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if { [$master isBlock] } {
      if { [[$driver getMTerm] getName] == "out_clk" && [regexp {u_lane(\d)$} [$inst getName] -> lane] } {
        return lane$lane
      }
      return ""
    }
    if { [dict exists $::roots [$inst getName]] } {
      return [dict get $::roots [$inst getName]]
    }
    set master_name [$master getName]
    if { [string match ICG* $master_name] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|INV|HB|CKINV)} $master_name] } {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
    if { $net == "NULL" } {
      return ""
    }
  }
  return ""
}

set members [dict create]
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if { $root == "" } {
    utl::error FLW 960 "Scan flop [$inst getName] has no known clock root."
  }
  dict lappend members $root $inst
}
dict for { root insts } $members {
  utl::info FLW 961 "Clock root $root: [llength $insts] scan flops."
}

# ------------------------------------------------------------------------------
# Synchronisers
# ------------------------------------------------------------------------------
# A synchroniser's first stage (meta) is followed in its chain by its own
# second stage (q), so that it feeds nothing else and no chain ends on it.
set by_name [dict create]
dict for { root insts } $members {
  foreach inst $insts {
    regsub {\$.*$} [$inst getName] {} base
    dict set by_name $base $inst
  }
}
set ::second_stage [dict create]
dict for { root insts } $members {
  foreach inst $insts {
    regsub {\$.*$} [$inst getName] {} base
    if { ![regexp {^(.*)\.meta(.*)$} $base -> prefix bit] } {
      continue
    }
    if { ![dict exists $by_name $prefix.q$bit] } {
      utl::error FLW 962 "No second stage for synchroniser flop [$inst getName]."
    }
    dict set ::second_stage $inst [dict get $by_name $prefix.q$bit]
  }
}
set ::followers [dict values $::second_stage]

# ------------------------------------------------------------------------------
# Order within a root
# ------------------------------------------------------------------------------
# Vertical strips of STRIP um, serpentine from strip to strip; inside a strip
# bands two rows high, serpentine in x.
set strip [ord::microns_to_dbu 10.0]
set band [expr { 2 * [[[lindex [$block getRows] 0] getSite] getHeight] }]

proc strip_order { insts strip band } {
  set keyed {}
  foreach inst $insts {
    if { [lsearch -exact $::followers $inst] >= 0 } {
      continue
    }
    lassign [$inst getLocation] x y
    set column [expr { $x / $strip }]
    set row [expr { $y / $band }]
    if { $column % 2 } {
      set row [expr { -$row }]
    }
    set along [expr { ($row % 2) ? -$x : $x }]
    lappend keyed [list $column $row $along $inst]
  }
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  set order {}
  foreach entry $keyed {
    set inst [lindex $entry 3]
    lappend order $inst
    if { [dict exists $::second_stage $inst] } {
      lappend order [dict get $::second_stage $inst]
    }
  }
  return $order
}

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------
# Chain c takes the FIFO write sides of lanes 2c and 2c+1 and the c-th quarter
# of the DSP flops from west to east; the PCLK flops, which sit on the centre
# line, join chain 1. Each chain runs DSP, then its two FIFOs, then PCLK.
set dsp_sorted {}
foreach inst [dict get $members dsp] {
  lappend dsp_sorted [list [lindex [$inst getLocation] 0] $inst]
}
set dsp_sorted [lmap entry [lsort -integer -index 0 $dsp_sorted] { lindex $entry 1 }]
set dsp_total [llength $dsp_sorted]

set chains {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set first [expr { $chain * $dsp_total / $chain_count }]
  set last [expr { ($chain + 1) * $dsp_total / $chain_count - 1 }]
  set quarter [lrange $dsp_sorted $first $last]
  set segments [list [strip_order $quarter $strip $band]]
  foreach lane [list [expr { 2 * $chain }] [expr { 2 * $chain + 1 }]] {
    lappend segments [strip_order [dict get $members lane$lane] $strip $band]
  }
  if { $chain == 1 } {
    lappend segments [strip_order [dict get $members pclk] $strip $band]
  }
  lappend chains $segments
}

# every flop in exactly one chain
set stitched 0
foreach segments $chains {
  foreach segment $segments {
    incr stitched [llength $segment]
  }
}
set total 0
dict for { root insts } $members {
  incr total [llength $insts]
}
if { $stitched != $total } {
  utl::error FLW 963 "$stitched of $total scan flops placed in chains."
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------
# SDFH has only QN, so each link inverts; the shift test accounts for it.
# Between two roots the link passes a latch that is open while the clock of
# the flop before it is low, so the next root's flops take the bit half a
# period later, whatever the two trees' insertion.
set scan_ports 0
foreach bterm [$block getBTerms] {
  if { [string match {scan_in\[*} [$bterm getName]] } {
    incr scan_ports
  }
}
set port_base [expr { $scan_ports - $chain_count }]
set chain 0
set latches 0
foreach segments $chains {
  set port_index [expr { $port_base + $chain }]
  set in_port [$block findBTerm "scan_in\[$port_index\]"]
  set out_port [$block findBTerm "scan_out\[$port_index\]"]
  if { $in_port == "NULL" || $out_port == "NULL" } {
    utl::error FLW 964 "Scan ports of chain $port_index not found."
  }

  set in_net [$in_port getNet]
  if { $in_net == "NULL" } {
    set in_net [scan_net $block "scan_in\[$port_index\]"]
    $in_port connect $in_net
  }
  set in_buffer [odb::dbInst_create $block $port_buffer "scan_in_buffer_$port_index"]
  [$in_buffer findITerm A] connect $in_net
  set link [scan_net $block "scan_chain_${port_index}_in"]
  [$in_buffer findITerm Y] connect $link
  lassign [[lindex $segments 0 0] getLocation] x y
  place_at $in_buffer $x $y

  set length 0
  set previous "NULL"
  foreach segment $segments {
    if { $previous != "NULL" } {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${port_index}_$latches"]
      [$latch findITerm D] connect $link
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      set link [scan_net $block "scan_lockup_${port_index}_${latches}_q"]
      [$latch findITerm Q] connect $link
      lassign [$previous getLocation] x y
      place_at $latch $x $y
      incr latches
    }
    foreach inst $segment {
      set scan_in [$inst findITerm SI]
      $scan_in disconnect
      $scan_in connect $link
      set output [$inst findITerm QN]
      set link [$output getNet]
      if { $link == "NULL" } {
        set link [scan_net $block "[$inst getName]_scan_out"]
        $output connect $link
      }
      set previous $inst
      incr length
    }
  }

  # The port's old net held only the tie cell of the RTL's constant 0
  set old_net [$out_port getNet]
  if { $old_net != "NULL" } {
    $out_port disconnect
    set loads 0
    foreach iterm [$old_net getITerms] {
      if { [$iterm isInputSignal] } {
        incr loads
      }
    }
    if { $loads == 0 && [llength [$old_net getBTerms]] == 0 } {
      foreach iterm [$old_net getITerms] {
        set inst [$iterm getInst]
        if { [string match TIE* [[$inst getMaster] getName]] } {
          odb::dbInst_destroy $inst
        }
      }
      odb::dbNet_destroy $old_net
    }
  }
  set out_net [scan_net $block "scan_out\[$port_index\]"]
  if { [llength [$out_net getITerms]] > 0 } {
    set out_net [odb::dbNet_create $block "scan_out_port_$port_index"]
  }
  $out_port connect $out_net
  set out_buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$port_index"]
  [$out_buffer findITerm A] connect $link
  [$out_buffer findITerm Y] connect $out_net
  lassign [$previous getLocation] x y
  place_at $out_buffer $x $y

  utl::info FLW 965 "Scan chain $port_index: $length flops in [llength $segments] roots."
  incr chain
}
utl::info FLW 966 "$latches lockup latches."

# ------------------------------------------------------------------------------
# scan_en tree
# ------------------------------------------------------------------------------
# scan_en is held by case analysis in every mode, so no repair buffers it:
# repeaters that earlier repairs put on the net are taken out, and the
# fanout is split by recursive bisection into groups of at most
# SCAN_ENABLE_FANOUT, a buffer at the centre of each, level by level up to
# the port. The lanes' scan_en pins count as sinks at their pins.
set enable_net [[$block findBTerm scan_en] getNet]

proc enable_sinks { net inverted } {
  set sinks {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^(BUF|INV|HB)} $master] } {
      set output [[$inst findITerm Y] getNet]
      set stage_inverted [expr { $inverted ^ [string match INV* $master] }]
      lappend sinks {*}[enable_sinks $output $stage_inverted]
      dict set ::enable_repeaters $inst $output
    } elseif { $inverted } {
      utl::error FLW 967 "scan_en reaches [$inst getName] inverted."
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

set ::enable_repeaters {}
set enable_pins [enable_sinks $enable_net 0]
dict for {inst net} $::enable_repeaters {
  odb::dbInst_destroy $inst
}
dict for {inst net} $::enable_repeaters {
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $enable_net
  }
  odb::dbNet_destroy $net
}

set sinks {}
foreach iterm $enable_pins {
  set box [$iterm getBBox]
  lappend sinks [list $iterm [expr { ([$box xMin] + [$box xMax]) / 2 }] \
                             [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}
utl::info FLW 968 "scan_en: [llength $sinks] pins, [dict size $::enable_repeaters] earlier repeaters removed."

proc bisect { entries groups } {
  if { $groups <= 1 } {
    return [list $entries]
  }
  set xs [lmap entry $entries { lindex $entry 1 }]
  set ys [lmap entry $entries { lindex $entry 2 }]
  set dx [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set dy [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set index [expr { $dx > $dy ? 1 : 2 }]
  set sorted [lsort -integer -index $index $entries]
  set low_groups [expr { $groups / 2 }]
  set cut [expr { [llength $sorted] * $low_groups / $groups }]
  return [concat [bisect [lrange $sorted 0 [expr { $cut - 1 }]] $low_groups] \
    [bisect [lrange $sorted $cut end] [expr { $groups - $low_groups }]]]
}

set fanout $::env(SCAN_ENABLE_FANOUT)
set level 0
set buffers 0
while { [llength $sinks] > $fanout } {
  set next {}
  set group_index 0
  set groups [expr { ([llength $sinks] + $fanout - 1) / $fanout }]
  foreach group [bisect $sinks $groups] {
    set buffer [odb::dbInst_create $block $tree_buffer "scan_enable_buffer_${level}_$group_index"]
    set net [odb::dbNet_create $block "scan_enable_${level}_$group_index"]
    [$buffer findITerm Y] connect $net
    set x 0
    set y 0
    foreach entry $group {
      lassign $entry iterm sink_x sink_y
      $iterm disconnect
      $iterm connect $net
      set x [expr { $x + $sink_x }]
      set y [expr { $y + $sink_y }]
    }
    set x [expr { $x / [llength $group] }]
    set y [expr { $y / [llength $group] }]
    place_at $buffer $x $y
    [$buffer findITerm A] connect $enable_net
    lappend next [list [$buffer findITerm A] $x $y]
    incr group_index
    incr buffers
  }
  set sinks $next
  incr level
}

utl::info FLW 969 "scan_en tree: $buffers buffers in $level levels."
