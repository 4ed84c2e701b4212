# ------------------------------------------------------------------------------
# regions.tcl  Placement regions for groups of instances
# ------------------------------------------------------------------------------

# Instances whose names match a pattern must be placed inside the box; other
# cells may share it. Returns the number of instances in the group.
proc create_placement_region { name box pattern } {
  set block [ord::get_db_block]
  lassign [lmap value $box { ord::microns_to_dbu $value }] x1 y1 x2 y2

  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set group [odb::dbGroup_create $region $name]

  set members 0
  foreach inst [$block getInsts] {
    if { [regexp $pattern [$inst getName]] } {
      $group addInst $inst
      incr members
    }
  }
  if { $members == 0 } {
    utl::error FLW 950 "No instance matches $pattern for region $name."
  }
  utl::info FLW 951 "Region $name holds $members instances."
  return $members
}
