# ------------------------------------------------------------------------------
# eco.tcl  Functional ECO on the routed top
# ------------------------------------------------------------------------------

# Runs in the flow's environment of the ECO variant, whose results folder
# holds the start database as 6_0_start.odb. ECO_PATCH is the patch that
# compare_netlists.py wrote. The result is 6_1_fill.odb, which the flow's
# final report and GDS merge take as they are.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
source $::env(ECO_PATCH)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set report_dir $::env(REPORTS_DIR)

proc eco_error { message } {
  utl::error FLW 980 "ECO: $message"
}

# Names keep the database's form, in which brackets that are part of a name
# are escaped, as in every register read from the netlist.
proc database_name { name } {
  regsub -all {\\?([][])} $name {\\\1} name
  return $name
}

proc instance { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst == "NULL" } {
    set inst [[ord::get_db_block] findInst [database_name $name]]
  }
  if { $inst == "NULL" } {
    eco_error "no instance $name"
  }
  return $inst
}

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Start state: every instance's status, and every net's pins
set start_status [dict create]
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}

# ------------------------------------------------------------------------------
# Added cells
# ------------------------------------------------------------------------------
# Registers are created as the scan twins of the synthesised flops, as the
# flow's scan swap does.
set added {}
set touched_nets [dict create]

proc eco_net { name } {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc touch { net } {
  dict set ::touched_nets [$net getName] $net
}

foreach cell $::eco_cells {
  lassign $cell name master_name connections
  set name [database_name $name]
  if { [regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt] } {
    set master_name SDFHx${drive}_ASAP7_75t_$vt
  }
  set master [$db findMaster $master_name]
  if { $master == "NULL" } {
    eco_error "no master $master_name"
  }
  if { [$block findInst $name] != "NULL" } {
    eco_error "instance $name exists already"
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend added $inst
  foreach connection $connections {
    lassign $connection pin kind target
    set iterm [$inst findITerm $pin]
    if { $iterm == "NULL" } {
      eco_error "$master_name has no pin $pin"
    }
    if { $kind eq "net" } {
      set net [eco_net $target]
    } else {
      lassign $target source_name source_pin
      set net [[[instance $source_name] findITerm $source_pin] getNet]
      if { $net == "NULL" } {
        eco_error "$source_name/$source_pin drives no net"
      }
    }
    $iterm connect $net
    touch $net
  }
}

# ------------------------------------------------------------------------------
# Changed registers
# ------------------------------------------------------------------------------
set old_nets {}
foreach change $::eco_changed {
  lassign $change name pin connection
  lassign $connection kind target
  set iterm [[instance $name] findITerm $pin]
  set old_net [$iterm getNet]
  $iterm disconnect
  if { $old_net != "NULL" } {
    lappend old_nets $old_net
    touch $old_net
  }
  if { $kind eq "net" } {
    set net [eco_net $target]
  } else {
    lassign $target source_name source_pin
    set net [[[instance $source_name] findITerm $source_pin] getNet]
  }
  $iterm connect $net
  touch $net
}

# ------------------------------------------------------------------------------
# Dead logic
# ------------------------------------------------------------------------------
# What drove only the changed registers' old inputs goes: gates and repair
# buffers whose outputs no longer reach anything.
proc net_is_read { net } {
  if { [llength [$net getBTerms]] > 0 } {
    return 1
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      return 1
    }
  }
  return 0
}

set removed {}
set worklist {}
foreach net $old_nets {
  lappend worklist [$net getName]
}
while { [llength $worklist] > 0 } {
  set net [$block findNet [lindex $worklist 0]]
  set worklist [lrange $worklist 1 end]
  if { $net == "NULL" || [net_is_read $net] } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver == "NULL" } {
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if { [$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]] } {
    continue
  }
  set read_nets {}
  set other_outputs 0
  foreach iterm [$inst getITerms] {
    set pin_net [$iterm getNet]
    if { $pin_net == "NULL" || [$iterm isSpecial] } {
      continue
    }
    if { [$iterm isOutputSignal] && $pin_net ne $net && [net_is_read $pin_net] } {
      set other_outputs 1
    }
    if { [$iterm isInputSignal] } {
      lappend read_nets $pin_net
    }
  }
  if { $other_outputs } {
    continue
  }
  lappend removed [$inst getName]
  dict unset ::touched_nets [$net getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach read_net $read_nets {
    touch $read_net
    lappend worklist [$read_net getName]
  }
}
utl::info FLW 981 "ECO: [llength $added] cells added, [llength $removed] removed."

# ------------------------------------------------------------------------------
# Clock and scan enable of the added registers
# ------------------------------------------------------------------------------
# Each new register hangs on the leaf net of the nearest existing register of
# its clock domain that is not behind a clock gate, and takes that register's
# scan enable. The domain is that of the register the comparison names.
proc clock_gated { net } {
  for { set depth 0 } { $depth < 64 && $net != "NULL" } { incr depth } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return 0
    }
    set inst [$driver getInst]
    if { [string match *u_test_mux* [$inst getName]] || [$inst isBlock] } {
      return 0
    }
    if { [string match ICG* [[$inst getMaster] getName]] } {
      return 1
    }
    set input ""
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        set input [$iterm getNet]
        break
      }
    }
    set net $input
  }
  return 0
}

proc clock_root_of { net } {
  set last $net
  for { set depth 0 } { $depth < 64 && $net != "NULL" } { incr depth } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return [$net getName]
    }
    set inst [$driver getInst]
    if { [string match *u_test_mux* [$inst getName]] || [$inst isBlock] } {
      return [$inst getName]
    }
    set input ""
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        set input [$iterm getNet]
        break
      }
    }
    set net $input
  }
  return ""
}

set reference [instance $::eco_clock_reference]
set reference_root [clock_root_of [[$reference findITerm CLK] getNet]]
set leaf_candidates {}
foreach inst [$block getInsts] {
  if { ![string match SDF* [[$inst getMaster] getName]] || $inst in $added } {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if { $clock_net == "NULL" || [clock_gated $clock_net] } {
    continue
  }
  if { [clock_root_of $clock_net] ne $reference_root } {
    continue
  }
  lappend leaf_candidates $inst
}
utl::info FLW 982 "ECO: clock root $reference_root, [llength $leaf_candidates] ungated registers on it."

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
# Each added cell starts at the mean of the cells it connects to, taken over
# a few rounds so that cells among added cells follow them. Fill cells within
# ECO_CLEAR_UM of a start point make room; every start cell is locked while
# the added cells are legalised, so none moves.
proc connected_points { inst placed } {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$iterm isSpecial] || [[$iterm getMTerm] getName] eq "CLK" } {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if { $other_inst ne $inst && [dict exists $placed [$other_inst getName]] } {
        lappend points [dict get $placed [$other_inst getName]]
      }
    }
  }
  return $points
}

set placed [dict create]
foreach inst [$block getInsts] {
  if { [$inst isPlaced] } {
    dict set placed [$inst getName] [centre $inst]
  }
}
set start_points [dict create]
for { set round 0 } { $round < 8 } { incr round } {
  foreach inst $added {
    set points [connected_points $inst $placed]
    if { [llength $points] == 0 } {
      continue
    }
    set x 0
    set y 0
    foreach point $points {
      set x [expr { $x + [lindex $point 0] }]
      set y [expr { $y + [lindex $point 1] }]
    }
    set point [list [expr { $x / [llength $points] }] [expr { $y / [llength $points] }]]
    dict set start_points [$inst getName] $point
  }
  foreach name [dict keys $start_points] {
    dict set placed $name [dict get $start_points $name]
  }
}
foreach inst $added {
  if { ![dict exists $start_points [$inst getName]] } {
    eco_error "[$inst getName] connects to nothing placed"
  }
  lassign [dict get $start_points [$inst getName]] x y
  $inst setLocation [expr { int($x) }] [expr { int($y) }]
  $inst setPlacementStatus PLACED
}

# Room: fill cells near the start points
set clear [expr { int($::env(ECO_CLEAR_UM) * $dbu) }]
set buckets [dict create]
foreach point [dict values $start_points] {
  lassign $point x y
  dict lappend buckets "[expr { int($x / $clear) }] [expr { int($y / $clear) }]" $point
}
set cleared {}
foreach inst [$block getInsts] {
  if { ![string match {FILLER*} [[$inst getMaster] getName]] && ![string match {DECAP*} [[$inst getMaster] getName]] } {
    continue
  }
  lassign [centre $inst] fx fy
  set column [expr { int($fx / $clear) }]
  set row [expr { int($fy / $clear) }]
  set near 0
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key "[expr { $column + $dx }] [expr { $row + $dy }]"
      if { ![dict exists $buckets $key] } {
        continue
      }
      foreach point [dict get $buckets $key] {
        if { abs($fx - [lindex $point 0]) < $clear && abs($fy - [lindex $point 1]) < $clear } {
          set near 1
        }
      }
    }
  }
  if { $near } {
    set box [$inst getBBox]
    lappend cleared [list [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbInst_destroy $inst
  }
}
utl::info FLW 983 "ECO: [llength $cleared] fill cells cleared."

foreach inst [$block getInsts] {
  if { $inst ni $added && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $start_status $name] && [dict get $start_status $name] eq "PLACED" } {
    $inst setPlacementStatus PLACED
  }
}

# Fill cells that no added cell overlaps go back as they were
set restored 0
foreach fill $cleared {
  lassign $fill name master_name orient x0 y0 x1 y1
  set free 1
  foreach inst $added {
    set box [$inst getBBox]
    if { [$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0 } {
      set free 0
      break
    }
  }
  if { $free } {
    set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
    $inst setOrient $orient
    $inst setLocation $x0 $y0
    $inst setPlacementStatus PLACED
    incr restored
  } else {
    lappend removed $name
  }
}
utl::info FLW 987 "ECO: $restored fill cells restored, [expr { [llength $cleared] - $restored }] give way."

set moved 0
foreach inst $added {
  lassign [dict get $start_points [$inst getName]] x y
  lassign [centre $inst] cx cy
  set moved [expr { max($moved, abs($cx - $x) + abs($cy - $y)) }]
}
utl::info FLW 984 "ECO: added cells legalised, largest move [expr { $moved / double($dbu) }] um."

# ------------------------------------------------------------------------------
# Clock, scan enable and scan chain of the added registers
# ------------------------------------------------------------------------------
proc nearest { inst candidates } {
  lassign [centre $inst] x y
  set best ""
  set best_distance 1e30
  foreach candidate $candidates {
    lassign [centre $candidate] cx cy
    set distance [expr { abs($cx - $x) + abs($cy - $y) }]
    if { $distance < $best_distance } {
      set best $candidate
      set best_distance $distance
    }
  }
  return $best
}

set registers {}
foreach name $::eco_registers {
  lappend registers [instance [database_name $name]]
}
foreach inst $registers {
  set neighbour [nearest $inst $leaf_candidates]
  foreach pin {CLK SE} {
    set net [[$neighbour findITerm $pin] getNet]
    [$inst findITerm $pin] connect $net
    touch $net
  }
}

# The added registers join the chain of the clock reference, just ahead of
# it, in an order that keeps each link short.
set chain_target $reference
set chain_in [[$chain_target findITerm SI] getNet]
[$chain_target findITerm SI] disconnect
touch $chain_in
set order {}
set left $registers
set last $chain_target
while { [llength $left] > 0 } {
  set next [nearest $last $left]
  lappend order $next
  set left [lsearch -all -inline -not -exact $left $next]
  set last $next
}
set order [lreverse $order]
set link $chain_in
foreach inst $order {
  [$inst findITerm SI] connect $link
  set link [[$inst findITerm QN] getNet]
  touch $link
}
[$chain_target findITerm SI] connect $link
utl::info FLW 985 "ECO: [llength $order] registers stitched ahead of [$chain_target getName]."

set handle [open $report_dir/eco_cells.txt w]
foreach inst $added {
  lassign [centre $inst] x y
  puts $handle "added [$inst getName] [[$inst getMaster] getName] [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]"
}
foreach name $removed {
  puts $handle "removed $name"
}
close $handle

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
# Only nets whose pins changed lose their wires. ECO_EXTRA_NETS names nets
# that the detailed router could not reach from their old wires (DRT-1231).
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

global_route -start_incremental
foreach name [dict keys $::touched_nets] {
  set net [$block findNet $name]
  if { $net != "NULL" && [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
if { [info exists ::env(ECO_EXTRA_NETS)] } {
  foreach name $::env(ECO_EXTRA_NETS) {
    set net [$block findNet $name]
    if { $net != "NULL" && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt

set handle [open $report_dir/eco_nets.txt w]
foreach name [lsort [dict keys $::touched_nets]] {
  puts $handle $name
}
close $handle
utl::info FLW 986 "ECO: [dict size $::touched_nets] nets to route."

# Timing of the patch on the global routes, every mode
set ::clock_tree_built 1
source $::env(TOP_FLOW_DIR)/modes.tcl
estimate_parasitics -global_routing
source $::env(COMMON_FLOW_DIR)/report_modes.tcl

orfs_write_db $::env(RESULTS_DIR)/6_0_eco_grt.odb

detailed_route -output_drc $report_dir/eco_route_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
  -droute_end_iter 64 -verbose 1
if { ![design_is_routed] } {
  eco_error "nets left unrouted"
}
check_antennas -report_file $report_dir/eco_antennas.log

# ------------------------------------------------------------------------------
# Fill and supplies
# ------------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
