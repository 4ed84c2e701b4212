# ------------------------------------------------------------------------------
# tapcell.tcl  Well taps, with short rows beside blocks covered
# ------------------------------------------------------------------------------

# A tap every 25 um in a checkerboard keeps every cell well inside the kit's
# 30 um rule along both wells.
set tap_distance 25

tapcell \
  -distance $tap_distance \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Rows cut short beside macros (under about 14 um) are left without taps by
# tapcell: give each such row its own taps at both ends.
set block [ord::get_db_block]
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]

set tapped_rows {}
foreach inst [$block getInsts] {
  if { [$inst getMaster] == $tap_master } {
    set box [$inst getBBox]
    dict lappend tapped_rows [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

proc row_has_tap { taps row_box } {
  foreach span $taps {
    lassign $span x_min x_max
    if { $x_min >= [$row_box xMin] && $x_max <= [$row_box xMax] } {
      return 1
    }
  }
  return 0
}

set added 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set taps {}
  if { [dict exists $tapped_rows [$row_box yMin]] } {
    set taps [dict get $tapped_rows [$row_box yMin]]
  }
  if { [row_has_tap $taps $row_box] } {
    continue
  }

  set tap_width [$tap_master getWidth]
  set site_width [[$row getSite] getWidth]
  set x_left [$row_box xMin]
  set x_right [expr { [$row_box xMax] - $tap_width }]
  set x_right [expr { $x_left + (($x_right - $x_left) / $site_width) * $site_width }]
  foreach x [lsort -unique -integer [list $x_left $x_right]] {
    set tap [odb::dbInst_create $block $tap_master "TAP_SHORT_ROW_$added"]
    $tap setOrient [$row getOrient]
    $tap setLocation $x [$row_box yMin]
    $tap setPlacementStatus FIRM
    incr added
  }
}

utl::info FLW 920 "Taps added in $added places of short rows."
