# ------------------------------------------------------------------------------
# scan_stitch.tcl  Scan chains by location and the scan_en tree
# ------------------------------------------------------------------------------

# Sourced after global placement. Every scan flop on the switched clock goes
# into one of SCAN_CHAINS chains from scan_in[i] to scan_out[i]. The chains
# split the flops into vertical strips of equal count, and each runs down the
# west half of its strip and back up the east half, so that both ends lie
# near the scan pins on the north edge. All chain flops hang on one clock
# tree, so no lockup latch is needed.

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
# Chain members
# ------------------------------------------------------------------------------
# The switched clock is the net driven by the clock switch's test multiplexer.
set switch_mux [$block findInst u_clock_switch.u_test_mux.u_mux]
if { $switch_mux == "NULL" } {
  utl::error FLW 930 "Clock switch multiplexer u_clock_switch.u_test_mux.u_mux not found."
}
set switched_clock [[$switch_mux findITerm Y] getNet]

set members {}
set others 0
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  if { [[$inst findITerm CLK] getNet] != $switched_clock } {
    incr others
    continue
  }
  lappend members $inst
}
if { $others > 0 } {
  utl::error FLW 931 "$others scan flops are not on the switched clock [$switched_clock getName]."
}
if { [llength $members] < $chain_count } {
  utl::error FLW 932 "Only [llength $members] scan flops for $chain_count chains."
}

# A synchroniser's first stage is always followed by its own second stage,
# so that its output feeds nothing else and no chain ends on it.
set second_stage {}
foreach inst $members {
  set name [$inst getName]
  if { [regexp {^(.*)\.meta(\[[0-9]+\])?\$} $name -> prefix bit] } {
    set pattern [string map {[ \\[ ] \\]} "${prefix}.q${bit}\$*"]
    set follower {}
    foreach candidate $members {
      if { [string match $pattern [$candidate getName]] } {
        lappend follower $candidate
      }
    }
    if { [llength $follower] != 1 } {
      utl::error FLW 933 "No single second stage for synchroniser flop $name."
    }
    dict set second_stage $name [lindex $follower 0]
  }
}
set followers [dict values $second_stage]
set placed_members {}
foreach inst $members {
  if { [lsearch -exact $followers $inst] < 0 } {
    lassign [$inst getLocation] x y
    lappend placed_members [list $inst $x $y]
  }
}

# ------------------------------------------------------------------------------
# Order
# ------------------------------------------------------------------------------
# Bands two rows high, serpentine in x, down the west half and up the east
set band [expr { 2 * [[[lindex [$block getRows] 0] getSite] getHeight] }]

proc band_order { entries band descending } {
  set keyed {}
  foreach entry $entries {
    lassign $entry inst x y
    set row [expr { $y / $band }]
    if { $descending } {
      set row [expr { -$row }]
    }
    set along [expr { ($row % 2) ? -$x : $x }]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 1 $keyed] {
    lappend ordered $entry
  }
  set result {}
  foreach entry [lsort -integer -index 0 $ordered] {
    lappend result [lindex $entry 2]
  }
  return $result
}

set by_x [lsort -integer -index 1 $placed_members]
set total [llength $by_x]
set chains {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set first [expr { $chain * $total / $chain_count }]
  set last [expr { ($chain + 1) * $total / $chain_count - 1 }]
  set strip [lrange $by_x $first $last]
  set half [expr { [llength $strip] / 2 }]
  set west [band_order [lrange $strip 0 [expr { $half - 1 }]] $band 1]
  set east [band_order [lrange $strip $half end] $band 0]

  set order {}
  foreach inst [concat $west $east] {
    lappend order $inst
    if { [dict exists $second_stage [$inst getName]] } {
      lappend order [dict get $second_stage [$inst getName]]
    }
  }
  lappend chains $order
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------
# SDFH has only QN, so each link inverts; the shift test accounts for it.
# Each scan port gets a buffer of its own.
set chain 0
foreach order $chains {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if { $in_port == "NULL" || $out_port == "NULL" } {
    utl::error FLW 934 "Scan ports of chain $chain not found."
  }

  set in_net [$in_port getNet]
  if { $in_net == "NULL" } {
    set in_net [scan_net $block "scan_in\[$chain\]"]
    $in_port connect $in_net
  }
  set in_buffer [odb::dbInst_create $block $port_buffer "scan_in_buffer_$chain"]
  [$in_buffer findITerm A] connect $in_net
  set link [scan_net $block "scan_chain_${chain}_in"]
  [$in_buffer findITerm Y] connect $link
  lassign [[lindex $order 0] getLocation] x y
  place_at $in_buffer $x $y

  foreach inst $order {
    set scan_in [$inst findITerm SI]
    $scan_in disconnect
    $scan_in connect $link
    set output [$inst findITerm QN]
    set link [$output getNet]
    if { $link == "NULL" } {
      set link [scan_net $block "[$inst getName]_scan_out"]
      $output connect $link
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
  set out_net [scan_net $block "scan_out\[$chain\]"]
  if { [llength [$out_net getITerms]] > 0 } {
    set out_net [odb::dbNet_create $block "scan_out_port_$chain"]
  }
  $out_port connect $out_net
  set out_buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$chain"]
  [$out_buffer findITerm A] connect $link
  [$out_buffer findITerm Y] connect $out_net
  lassign [[lindex $order end] getLocation] x y
  place_at $out_buffer $x $y

  utl::info FLW 935 "Scan chain $chain: [llength $order] flops."
  incr chain
}

# ------------------------------------------------------------------------------
# scan_en tree
# ------------------------------------------------------------------------------
# scan_en is held by case analysis in every mode, so no repair buffers it:
# its fanout is split here by recursive bisection into groups of at most
# SCAN_ENABLE_FANOUT, a buffer at the centre of each, level by level up to
# the port.
# Buffers and inverters that earlier repairs put on the net are taken out
# first, so that every enable pin hangs on the port net again.
set enable_net [[$block findBTerm scan_en] getNet]

proc enable_sinks { net inverted } {
  set sinks {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^(BUF|INV|HB)} $master] && ![string match SDFH* $master] } {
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

set enable_repeaters {}
set enable_pins [enable_sinks $enable_net 0]
dict for {inst net} $enable_repeaters {
  odb::dbInst_destroy $inst
}
dict for {inst net} $enable_repeaters {
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $enable_net
  }
  odb::dbNet_destroy $net
}

set sinks {}
foreach iterm $enable_pins {
  lassign [[$iterm getInst] getLocation] x y
  lappend sinks [list $iterm $x $y]
}
utl::info FLW 938 "scan_en: [llength $sinks] pins, [dict size $enable_repeaters] earlier repeaters removed."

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

# The port buffers and the scan_en tree are new instances: tie their supply
# pins now, so that the placed database is complete before the next stage
global_connect
