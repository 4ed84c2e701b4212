# ------------------------------------------------------------------------------
# floorplan.tcl  Top floorplan: lanes, keep-out, SRAM row and pins
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set db [ord::get_db]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set site_width 0.054
set row_height 0.27

proc snap { value grid } {
  return [expr { round($value / $grid) * $grid }]
}

proc snap_up { value grid } {
  return [expr { ceil($value / $grid - 1e-6) * $grid }]
}

proc place_fixed { inst x y orientation } {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# Instances of a master, keyed by the indices that a pattern takes from
# their names
proc instances_by_index { master_name pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] != $master_name } {
      continue
    }
    set indices [lrange [regexp -inline $pattern [$inst getName]] 1 end]
    if { [llength $indices] == 0 } {
      utl::error FLW 940 "[$inst getName] does not match $pattern."
    }
    dict set found [join $indices ,] $inst
  }
  return $found
}

# Rows inside a box (um) are removed, and the rows that cross its side edges
# keep their parts outside it
proc cut_rows_in_box { x1 y1 x2 y2 } {
  set block [ord::get_db_block]
  lassign [lmap value [list $x1 $y1 $x2 $y2] { ord::microns_to_dbu $value }] cut_x1 cut_y1 cut_x2 cut_y2
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box yMin] >= $cut_y2 || [$box yMax] <= $cut_y1 \
           || [$box xMax] <= $cut_x1 || [$box xMin] >= $cut_x2 } {
      continue
    }
    set name [$row getName]
    set site [$row getSite]
    set site_step [$site getWidth]
    set orient [$row getOrient]
    set x_min [$box xMin]
    set x_max [$box xMax]
    set y [$box yMin]
    odb::dbRow_destroy $row

    set west_sites [expr { ($cut_x1 - $x_min) / $site_step }]
    if { $west_sites > 0 } {
      odb::dbRow_create $block ${name}_w $site $x_min $y $orient HORIZONTAL $west_sites $site_step
    }
    set east_start [expr { $x_min + (($cut_x2 - $x_min + $site_step - 1) / $site_step) * $site_step }]
    set east_sites [expr { ($x_max - $east_start) / $site_step }]
    if { $east_sites > 0 } {
      odb::dbRow_create $block ${name}_e $site $east_start $y $orient HORIZONTAL $east_sites $site_step
    }
  }
}

# ------------------------------------------------------------------------------
# Lanes
# ------------------------------------------------------------------------------
# A row on the south edge in R0, lanes 0-3 west of the keep-out from the west
# edge and 4-7 east of it up to the east edge.
set lane_master [$db findMaster tiadc_lane]
set lane_width [ord::dbu_to_microns [$lane_master getWidth]]
set lane_height [ord::dbu_to_microns [$lane_master getHeight]]
set lanes [instances_by_index tiadc_lane {u_lane(\d)$}]
if { [dict size $lanes] != 8 } {
  utl::error FLW 941 "Expected 8 lanes, found [dict size $lanes]."
}

set channel $::env(LANE_CHANNEL)
set lane_pitch [expr { $lane_width + $channel }]
set lane_x {}
for { set i 0 } { $i < 4 } { incr i } {
  dict set lane_x $i [snap [expr { $i * $lane_pitch }] $site_width]
  dict set lane_x [expr { 7 - $i }] [snap [expr { $die_width - $lane_width - $i * $lane_pitch }] $site_width]
}
dict for { i inst } $lanes {
  place_fixed $inst [dict get $lane_x $i] 0 R0
}

# ------------------------------------------------------------------------------
# PLL keep-out
# ------------------------------------------------------------------------------
# No cells and no wiring of any kind on any routing layer
lassign $::env(KEEPOUT_SIZE) keepout_width keepout_height
set keepout_x1 [expr { ($die_width - $keepout_width) / 2 }]
set keepout_x2 [expr { $keepout_x1 + $keepout_width }]
set gap_west [expr { $keepout_x1 - [dict get $lane_x 3] - $lane_width }]
set gap_east [expr { [dict get $lane_x 4] - $keepout_x2 }]
if { $gap_west < 0 || $gap_east < 0 || $gap_west > 12 || $gap_east > 12 } {
  utl::error FLW 942 "Keep-out gaps of $gap_west and $gap_east um."
}

create_blockage -region [list $keepout_x1 0 $keepout_x2 $keepout_height]

foreach layer [[ord::get_db_tech] getLayers] {
  if { [$layer getType] == "ROUTING" && [$layer getRoutingLevel] <= 7 } {
    odb::dbObstruction_create $block $layer \
      [ord::microns_to_dbu $keepout_x1] 0 \
      [ord::microns_to_dbu $keepout_x2] [ord::microns_to_dbu $keepout_height]
  }
}

# No rows in the lane band but above the keep-out, between lanes 3 and 4. A
# cell in a channel between lanes could be reached only along the channel,
# since the lanes leave no horizontal layer free over them.
set corridor_x1 [expr { [dict get $lane_x 3] + $lane_width }]
set corridor_x2 [dict get $lane_x 4]
cut_rows_in_box 0 0 $corridor_x1 $lane_height
cut_rows_in_box $corridor_x2 0 $die_width $lane_height
cut_rows_in_box $corridor_x1 0 $corridor_x2 $keepout_height

# ------------------------------------------------------------------------------
# SRAM row
# ------------------------------------------------------------------------------
# Twelve SRAMs above the FIFO band in MY/R0 pairs, whose pin edges face a
# shared channel. The two banks of a pair share their column's write data. The
# row is split at the die's centre line, where the DSP clock switch sits.
# Pairs stand 1.08 um apart back to back, which leaves no row between them
# and absorbs the snapping of each SRAM to the site grid.
set sram_master [$db findMaster $::env(SRAM_NAME)]
set sram_width [ord::dbu_to_microns [$sram_master getWidth]]
set srams [instances_by_index $::env(SRAM_NAME) {g_bank\W*(\d)\W*\.g_column\W*(\d)}]
if { [dict size $srams] != 12 } {
  utl::error FLW 943 "Expected 12 SRAMs, found [dict size $srams]."
}

set pair_order {
  {0,0 1,0} {2,0 3,0} {0,1 1,1}
  {2,1 3,1} {0,2 1,2} {2,2 3,2}
}
set pin_channel $::env(SRAM_PIN_CHANNEL)
set back_gap 1.08
set pair_width [expr { 2 * $sram_width + $pin_channel + $back_gap }]
set row_width [expr { 6 * $pair_width + $::env(SRAM_CENTRE_GAP) }]
set sram_y [snap_up [expr { $lane_height + $::env(FIFO_BAND) }] $row_height]

set x [expr { ($die_width - $row_width) / 2 }]
set pair_index 0
foreach pair $pair_order {
  lassign $pair west east
  place_fixed [dict get $srams $west] [snap $x $site_width] $sram_y MY
  set x_east [expr { $x + $sram_width + $pin_channel }]
  place_fixed [dict get $srams $east] [snap $x_east $site_width] $sram_y R0
  set x [expr { $x + $pair_width }]
  incr pair_index
  if { $pair_index == 3 } {
    set x [expr { $x + $::env(SRAM_CENTRE_GAP) }]
  }
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
source $::env(TOP_FLOW_DIR)/pins.tcl
