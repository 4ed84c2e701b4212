# ------------------------------------------------------------------------------
# placement.tcl  Top placement regions and scan flops
# ------------------------------------------------------------------------------

source $::env(COMMON_FLOW_DIR)/regions.tcl

# Scan flops first: the swap makes new instances, which must join the groups
source $::env(COMMON_FLOW_DIR)/scan_swap.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set core_top [ord::dbu_to_microns [[$block getCoreArea] yMax]]
set halo $::env(MACRO_ROWS_HALO_Y)

# SRAM row limits, taken from the placed SRAMs
set sram_bottom 1e9
set sram_top 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == $::env(SRAM_NAME) } {
    set sram_bottom [expr { min($sram_bottom, [ord::dbu_to_microns [[$inst getBBox] yMin]]) }]
    set sram_top [expr { max($sram_top, [ord::dbu_to_microns [[$inst getBBox] yMax]]) }]
  }
}

# ------------------------------------------------------------------------------
# FIFO above each lane
# ------------------------------------------------------------------------------
# The FIFO's write side takes out_data and out_clk from its lane's north pins;
# its band is as wide as the lane. The placer keeps cells of no group out of
# a region, so the bands leave the lane channels free for the buffers of the
# nets that pass along them (resets, scan enable, clock tree). Names keep the
# escaped brackets of the generate loop.
set channel $::env(LANE_CHANNEL)
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "tiadc_lane" } {
    continue
  }
  regexp {u_lane(\d)$} [$inst getName] -> lane
  set box [$inst getBBox]
  set x1 [ord::dbu_to_microns [$box xMin]]
  set x2 [ord::dbu_to_microns [$box xMax]]
  set y1 [expr { [ord::dbu_to_microns [$box yMax]] + $halo }]
  set y2 [expr { $sram_bottom - $halo }]
  create_placement_region fifo_$lane [list $x1 $y1 $x2 $y2] \
    [format {^g_align\\?\[%d\\?\]\.u_(fifo|ctrl)\.} $lane]
}

# ------------------------------------------------------------------------------
# APB side above the keep-out, DSP registers below the SRAM row's centre
# ------------------------------------------------------------------------------
# The APB side's handshakes reach all eight lanes, so it sits on the centre
# line between lanes 3 and 4 above the PLL. The DSP registers take the capture
# read data from both halves of the SRAM row.
lassign $::env(KEEPOUT_SIZE) keepout_width keepout_height
set lane3_box [[$block findInst u_lane3] getBBox]
set lane4_box [[$block findInst u_lane4] getBBox]
set centre_x1 [expr { [ord::dbu_to_microns [$lane3_box xMax]] + $channel / 2 }]
set centre_x2 [expr { [ord::dbu_to_microns [$lane4_box xMin]] - $channel / 2 }]
set lane_top [ord::dbu_to_microns [$lane3_box yMax]]

create_placement_region apb \
  [list $centre_x1 [expr { $keepout_height + $halo }] $centre_x2 [expr { $lane_top - $halo }]] \
  {^u_apb\.}
create_placement_region dsp_regs \
  [list $centre_x1 [expr { $lane_top + $halo }] $centre_x2 [expr { $sram_bottom - $halo }]] \
  {^u_dsp_regs\.}

# ------------------------------------------------------------------------------
# DSP output stage along the north edge
# ------------------------------------------------------------------------------
create_placement_region dsp_out [list 0 [expr { $sram_top + $halo }] $die_width $core_top] \
  {^u_dsp_out\.}

# ------------------------------------------------------------------------------
# DSP clock switch at the centre of the top band
# ------------------------------------------------------------------------------
# The centre gap of the SRAM row; the tree reaches both ends of the die from
# here with equal wire.
set switch_half_width 8.0
set switch_y [expr { ($sram_bottom + $sram_top) / 2 }]
create_placement_region dsp_clock_switch \
  [list [expr { $die_width / 2 - $switch_half_width }] [expr { $switch_y - 5.0 }] \
        [expr { $die_width / 2 + $switch_half_width }] [expr { $switch_y + 5.0 }]] \
  {^u_dsp_clock\.}

# ------------------------------------------------------------------------------
# Logic of each group
# ------------------------------------------------------------------------------
# The global placer keeps every cell outside a group out of its region, so a
# region that holds only the named registers pushes their logic out. The FIFO
# read multiplexers left their bands this way, through the SRAM pin channels,
# and overflowed the channel mouths. Each group therefore also takes the
# unnamed cells whose inputs all come from the group, until none is left.
proc group_of_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set inst [$iterm getInst]
      if { [string match TIE* [[$inst getMaster] getName]] } {
        return tie
      }
      return [$inst getGroup]
    }
  }
  return NULL
}

set added 0
set free_cells {}
foreach inst [$block getInsts] {
  if { [$inst getGroup] == "NULL" && ![[$inst getMaster] isBlock] \
         && [regexp {^_\d+_$} [$inst getName]] } {
    lappend free_cells $inst
  }
}
for { set round 0 } { $round < 20 } { incr round } {
  set still_free {}
  foreach inst $free_cells {
    set group NULL
    set whole 1
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] || [$iterm getNet] == "NULL" } {
        continue
      }
      set driver_group [group_of_driver [$iterm getNet]]
      if { $driver_group == "tie" } {
        continue
      }
      if { $driver_group == "NULL" || ($group != "NULL" && $driver_group != $group) } {
        set whole 0
        break
      }
      set group $driver_group
    }
    if { $whole && $group != "NULL" } {
      $group addInst $inst
      incr added
    } else {
      lappend still_free $inst
    }
  }
  if { [llength $still_free] == [llength $free_cells] } {
    break
  }
  set free_cells $still_free
}
utl::info FLW 952 "Groups took $added cells of their own logic in $round rounds."
