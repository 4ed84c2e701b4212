# ------------------------------------------------------------------------------
# check_chains.tcl  Scan chains traced from scan_in to scan_out
# ------------------------------------------------------------------------------

# Run on a saved layout with CHAINS_DB and SCAN_CHAINS set. Each chain is
# followed from its scan_in port through buffers and inverters to the next
# scan input, and from each flop's QN onwards, until it reaches its scan_out
# port. Repair may split a link into inverter pairs, so the inversions of
# every link are counted: each must be even. Exits 1 unless every chain ends
# on its own port and holds every scan flop.
read_db $::env(CHAINS_DB)
set block [ord::get_db_block]

# Scan inputs and output ports reached from a net through buffers and
# inverters, each with the count of inversions on the way
proc chain_next { net { inversions 0 } } {
  set found {}
  if { $net == "NULL" } {
    return $found
  }
  foreach bterm [$net getBTerms] {
    if { [string match scan_out* [$bterm getName]] } {
      lappend found [list port [$bterm getName] $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if { [string match SDFH* $master] && $pin == "SI" } {
      lappend found [list flop $inst $inversions]
    } elseif { [regexp {^(BUF|HB)} $master] } {
      lappend found {*}[chain_next [[$inst findITerm Y] getNet] $inversions]
    } elseif { [string match INV* $master] } {
      lappend found {*}[chain_next [[$inst findITerm Y] getNet] [expr { $inversions + 1 }]]
    }
  }
  return $found
}

set failed 0
set total 0
for { set chain 0 } { $chain < $::env(SCAN_CHAINS) } { incr chain } {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set end ""
  while { 1 } {
    set next [chain_next $net]
    if { [llength $next] != 1 } {
      set end "a fork or a break after $length flops ([llength $next] ways)"
      break
    }
    lassign [lindex $next 0] kind object inversions
    if { $inversions % 2 } {
      set end "an odd number of inversions after $length flops"
      break
    }
    if { $kind == "port" } {
      set end $object
      break
    }
    incr length
    set net [[$object findITerm QN] getNet]
  }
  if { $end != "scan_out\[$chain\]" } {
    puts "FAIL  chain $chain: $end"
    incr failed
  } else {
    puts "ok    chain $chain: $length flops, scan_in\[$chain\] to $end"
  }
  incr total $length
}

set scan_flops 0
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    incr scan_flops
  }
}
puts "chains hold $total of $scan_flops scan flops"
if { $failed || $total != $scan_flops } {
  puts "FAIL  scan chains"
  exit 1
}
puts "PASS  scan chains"
