# ------------------------------------------------------------------------------
# picture.tcl  Picture of the ECO's added cells in the routed top
# ------------------------------------------------------------------------------

# Run in openroad with QT_QPA_PLATFORM=offscreen, PICTURE_DEF, PICTURE_IMAGE,
# PICTURE_LEFS and PICTURE_CELLS (the added cells, one name a line) set.

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set handle [open $::env(PICTURE_CELLS)]
set names [split [string trim [read $handle]] "\n"]
close $handle

proc take_picture { } {
  set block [ord::get_db_block]
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  foreach name $::names {
    set inst [$block findInst $name]
    if { $inst == "NULL" } {
      error "picture.tcl: no instance $name"
    }
    set box [$inst getBBox]
    set x0 [expr { min($x0, [$box xMin]) }]
    set y0 [expr { min($y0, [$box yMin]) }]
    set x1 [expr { max($x1, [$box xMax]) }]
    set y1 [expr { max($y1, [$box yMax]) }]
    gui::highlight_inst $name 0
  }

  # The added cells in yellow over the placed cells, routing hidden
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Layers/M1" visible true

  set margin [expr { 8 * [$block getDbUnitsPerMicron] }]
  set x0 [ord::dbu_to_microns [expr { int($x0) - $margin }]]
  set y0 [ord::dbu_to_microns [expr { int($y0) - $margin }]]
  set x1 [ord::dbu_to_microns [expr { int($x1) + $margin }]]
  set y1 [ord::dbu_to_microns [expr { int($y1) + $margin }]]
  set width [expr { $x1 - $x0 }]
  save_image -area [list $x0 $y0 $x1 $y1] -resolution [expr { $width / 1200.0 }] $::env(PICTURE_IMAGE)
}

gui::show take_picture false
