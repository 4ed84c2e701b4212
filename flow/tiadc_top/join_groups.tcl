# ------------------------------------------------------------------------------
# join_groups.tcl  Repair cells join the region they stand in
# ------------------------------------------------------------------------------

# Repair buffers join no group, and the legaliser moves every cell of no group
# out of the regions. The buffers of a net that crosses a FIFO band were thus
# piled into the few rows between the bands, three in a row with no wire
# between them. Each such cell joins the group of the region it stands in, so
# that it keeps the place that repair gave it.
set block [ord::get_db_block]

set region_boxes {}
foreach group [$block getGroups] {
  set region [$group getRegion]
  if { $region == "NULL" } {
    continue
  }
  foreach box [$region getBoundaries] {
    lappend region_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
  }
}

set joined 0
foreach inst [$block getInsts] {
  if { [$inst getGroup] != "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed] } {
    continue
  }
  lassign [$inst getLocation] x y
  foreach region_box $region_boxes {
    lassign $region_box x1 y1 x2 y2 group
    if { $x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2 } {
      $group addInst $inst
      incr joined
      break
    }
  }
}
utl::info FLW 953 "$joined cells of no group joined the region they stand in."
