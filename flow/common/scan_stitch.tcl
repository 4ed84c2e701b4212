# ------------------------------------------------------------------------------
# scan_stitch.tcl  Scan chains by clock root, clock net and location
# ------------------------------------------------------------------------------

# Sourced after global placement, at both levels. Every scan flop is traced to
# its clock root, and SCAN_CHAIN_ROOTS names the roots of each chain on the
# last SCAN_CHAINS scan ports: a root named by several chains is split among
# them by x, and roots joined by '+' follow each other in one chain, through a
# lockup latch. The hook is sourced inside a proc, so every variable that a
# proc shares with this file is global (::).

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(SCAN_CHAINS)
set port_buffer [$db findMaster $::env(SCAN_PORT_BUFFER)]
set tree_buffer [$db findMaster $::env(SCAN_ENABLE_BUFFER)]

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
# SCAN_ROOTS pairs a root instance (a test multiplexer) with a name.
# SCAN_BLOCK_ROOT_PIN names a clock output of hardened blocks: each block
# instance that drives it is a root of that instance's name.
set ::scan_roots [dict create {*}$::env(SCAN_ROOTS)]
foreach root [dict keys $::scan_roots] {
  if { [$block findInst $root] == "NULL" } {
    utl::error FLW 930 "Clock root $root not found."
  }
}
set ::scan_block_pin ""
if { [info exists ::env(SCAN_BLOCK_ROOT_PIN)] } {
  set ::scan_block_pin $::env(SCAN_BLOCK_ROOT_PIN)
}

# A flop's clock net is walked up through buffers, inverters and clock gates
proc clock_root { net } {
  for { set depth 0 } { $depth < 64 && $net != "NULL" } { incr depth } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if { [$master isBlock] } {
      if { [[$driver getMTerm] getName] == $::scan_block_pin } {
        return [$inst getName]
      }
      return ""
    }
    if { [dict exists $::scan_roots [$inst getName]] } {
      return [dict get $::scan_roots [$inst getName]]
    }
    set master_name [$master getName]
    if { [string match ICG* $master_name] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|INV|HB|CKINV)} $master_name] } {
      set net [[$inst findITerm A] getNet]
    } else {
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
    utl::error FLW 931 "Scan flop [$inst getName] has no known clock root."
  }
  dict lappend members $root $inst
}
dict for { root insts } $members {
  utl::info FLW 960 "Clock root $root: [llength $insts] scan flops."
}

# ------------------------------------------------------------------------------
# Chain plan
# ------------------------------------------------------------------------------
set plan $::env(SCAN_CHAIN_ROOTS)
if { [llength $plan] != $chain_count } {
  utl::error FLW 932 "SCAN_CHAIN_ROOTS names [llength $plan] chains, SCAN_CHAINS is $chain_count."
}
set shares [dict create]
foreach entry $plan {
  foreach root [split $entry +] {
    dict incr shares $root
  }
}
foreach root [dict keys $shares] {
  if { ![dict exists $members $root] } {
    utl::error FLW 932 "Clock root $root of SCAN_CHAIN_ROOTS has no scan flops."
  }
}
foreach root [dict keys $members] {
  if { ![dict exists $shares $root] } {
    utl::error FLW 932 "Clock root $root is on no chain of SCAN_CHAIN_ROOTS."
  }
}
set lockup_master "NULL"
if { [info exists ::env(SCAN_LOCKUP_LATCH)] } {
  set lockup_master [$db findMaster $::env(SCAN_LOCKUP_LATCH)]
}

# ------------------------------------------------------------------------------
# Synchronisers
# ------------------------------------------------------------------------------
# A synchroniser's first stage (meta) is followed in its chain by its own
# second stage (q), so that it feeds nothing else and no chain ends on it.
set by_base [dict create]
dict for { root insts } $members {
  foreach inst $insts {
    regsub {\$.*$} [$inst getName] {} base
    dict lappend by_base $base [list $inst $root]
  }
}
set ::second_stage [dict create]
set followers [dict create]
dict for { root insts } $members {
  foreach inst $insts {
    regsub {\$.*$} [$inst getName] {} base
    if { ![regexp {^(.*)\.meta(.*)$} $base -> prefix bit] } {
      continue
    }
    set candidates {}
    if { [dict exists $by_base $prefix.q$bit] } {
      set candidates [dict get $by_base $prefix.q$bit]
    }
    if { [llength $candidates] != 1 || [lindex $candidates 0 1] != $root } {
      utl::error FLW 933 "No single second stage on root $root for synchroniser flop [$inst getName]."
    }
    set follower [lindex $candidates 0 0]
    dict set ::second_stage $inst $follower
    dict set followers $follower 1
  }
}

# ------------------------------------------------------------------------------
# Order
# ------------------------------------------------------------------------------
# A segment's flops are grouped by the net on their CLK pin (a clock gate's
# output for gated flops). The tree builder gives each gate a subtree of its
# own, often deeper or shallower than its neighbours', so a link between two
# gates mostly needs a hold buffer in shift. Each group is stitched whole, the
# groups in the order of their centres' x, each entered at the end nearer to
# the last flop before it.
#
# A group is cut by count into an even number of columns about
# SCAN_COLUMN_WIDTH wide, serpentine from west to east, starting at the north.
# Inside a column, bands two rows high serpentine in x.
set column_width [ord::microns_to_dbu $::env(SCAN_COLUMN_WIDTH)]
set band [expr { 2 * [[[lindex [$block getRows] 0] getSite] getHeight] }]

proc group_order { entries column_width band } {
  set entries [lsort -integer -index 1 $entries]
  set span [expr { [lindex $entries end 1] - [lindex $entries 0 1] }]
  set columns [expr { max(1, round(double($span) / $column_width)) }]
  set columns [expr { $columns + $columns % 2 }]
  set total [llength $entries]

  set order {}
  for { set column 0 } { $column < $columns } { incr column } {
    set first [expr { $column * $total / $columns }]
    set last [expr { ($column + 1) * $total / $columns - 1 }]
    set keyed {}
    foreach entry [lrange $entries $first $last] {
      lassign $entry inst x y
      set row [expr { $y / $band }]
      if { $column % 2 == 0 } {
        set row [expr { -$row }]
      }
      set along [expr { ($row % 2) ? -$x : $x }]
      lappend keyed [list $row $along $entry]
    }
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend order [lindex $entry 2]
    }
  }
  return $order
}

proc distance { from to } {
  expr { abs([lindex $from 1] - [lindex $to 1]) + abs([lindex $from 2] - [lindex $to 2]) }
}

proc segment_order { entries column_width band } {
  set groups [dict create]
  foreach entry $entries {
    set net [[[lindex $entry 0] findITerm CLK] getNet]
    dict lappend groups [$net getName] $entry
  }
  set centres {}
  dict for { net members } $groups {
    set sum 0
    foreach entry $members {
      incr sum [lindex $entry 1]
    }
    lappend centres [list [expr { $sum / [llength $members] }] $members]
  }

  set order {}
  foreach centre [lsort -integer -index 0 $centres] {
    set part [group_order [lindex $centre 1] $column_width $band]
    if { [llength $order] > 0
         && [distance [lindex $order end] [lindex $part end]] < [distance [lindex $order end] [lindex $part 0]] } {
      set part [lreverse $part]
    }
    lappend order {*}$part
  }

  # A synchroniser's second stage goes after its first, whichever way
  # the group runs
  set chain {}
  foreach entry $order {
    set inst [lindex $entry 0]
    lappend chain $inst
    while { [dict exists $::second_stage $inst] } {
      set inst [dict get $::second_stage $inst]
      lappend chain $inst
    }
  }
  return $chain
}

# Each root's flops without the second stages, west to east, cut into shares
set parts [dict create]
dict for { root insts } $members {
  set located {}
  foreach inst $insts {
    if { ![dict exists $followers $inst] } {
      lassign [$inst getLocation] x y
      lappend located [list $inst $x $y]
    }
  }
  set located [lsort -integer -index 1 $located]
  set count [dict get $shares $root]
  if { [llength $located] < $count } {
    utl::error FLW 963 "Only [llength $located] scan flops on root $root for $count chains."
  }
  set total [llength $located]
  for { set share 0 } { $share < $count } { incr share } {
    set first [expr { $share * $total / $count }]
    set last [expr { ($share + 1) * $total / $count - 1 }]
    dict lappend parts $root [lrange $located $first $last]
  }
}

set chains {}
set taken [dict create]
foreach entry $plan {
  set segments {}
  foreach root [split $entry +] {
    dict incr taken $root
    set part [lindex [dict get $parts $root] [expr { [dict get $taken $root] - 1 }]]
    lappend segments [segment_order $part $column_width $band]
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
  utl::error FLW 962 "$stitched of $total scan flops placed in chains."
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------
# SDFH has only QN, so each link inverts; the shift test accounts for it.
# Each scan port gets a buffer of its own. Between two roots the link passes
# a latch that is open while the clock of the flop before it is low, so the
# next root's flops take the bit half a period later, whatever the two trees'
# insertion.
set scan_ports 0
foreach bterm [$block getBTerms] {
  if { [string match {scan_in\[*} [$bterm getName]] } {
    incr scan_ports
  }
}
set port_base [expr { $scan_ports - $chain_count }]
set chain 0
set latches 0
set old_inputs [dict create]
foreach segments $chains {
  set port_index [expr { $port_base + $chain }]
  set in_port [$block findBTerm "scan_in\[$port_index\]"]
  set out_port [$block findBTerm "scan_out\[$port_index\]"]
  if { $in_port == "NULL" || $out_port == "NULL" } {
    utl::error FLW 934 "Scan ports of chain $port_index not found."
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
      if { $lockup_master == "NULL" } {
        utl::error FLW 939 "Chain $port_index changes clock root, but SCAN_LOCKUP_LATCH names no cell."
      }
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
      if { [$scan_in getNet] != "NULL" } {
        dict set old_inputs [[$scan_in getNet] getName] 1
      }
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

  utl::info FLW 935 "Scan chain $port_index: $length flops in [llength $segments] roots."
  incr chain
}
utl::info FLW 961 "$latches lockup latches."

# Until now each scan input took its flop's D net. Repeaters that placement
# put on such a net for the scan input alone drive nothing now.
proc drop_unloaded { block name } {
  set net [$block findNet $name]
  if { $net == "NULL" || [llength [$net getBTerms]] > 0 } {
    return 0
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      return 0
    }
  }
  set driver [$net getFirstOutput]
  if { $driver == "NULL" || ![regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]] } {
    return 0
  }
  set inst [$driver getInst]
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  if { $input == "NULL" } {
    return 1
  }
  return [expr { 1 + [drop_unloaded $block [$input getName]] }]
}

set dropped 0
foreach name [dict keys $old_inputs] {
  incr dropped [drop_unloaded $block $name]
}
utl::info FLW 964 "$dropped repeaters left without load by the stitching removed."

# ------------------------------------------------------------------------------
# scan_en tree
# ------------------------------------------------------------------------------
# scan_en is held by case analysis in every mode, so no repair buffers it:
# repeaters that earlier repairs put on the net are taken out, and the
# fanout is split by recursive bisection into groups of at most
# SCAN_ENABLE_FANOUT, a buffer at the centre of each, level by level up to
# the port. A hardened block's scan_en pin counts as a sink at the pin.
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
      utl::error FLW 937 "scan_en reaches [$inst getName] inverted."
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

set ::enable_repeaters [dict create]
set enable_pins [enable_sinks $enable_net 0]
dict for { inst net } $::enable_repeaters {
  odb::dbInst_destroy $inst
}
dict for { inst net } $::enable_repeaters {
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
utl::info FLW 938 "scan_en: [llength $sinks] pins, [dict size $::enable_repeaters] earlier repeaters removed."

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

utl::info FLW 936 "scan_en tree: $buffers buffers in $level levels."

# The port buffers, lockup latches and the scan_en tree are new instances:
# tie their supply pins now, so that the placed database is complete before
# the next stage
global_connect
