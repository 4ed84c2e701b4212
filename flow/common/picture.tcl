# ------------------------------------------------------------------------------
# picture.tcl  Layout picture of a level from its DEF
# ------------------------------------------------------------------------------

# Run in openroad with QT_QPA_PLATFORM=offscreen, PICTURE_DEF, PICTURE_IMAGE and
# PICTURE_LEFS set. The picture is taken from the DEF that each stage writes,
# because openroad cannot read the placer's databases.

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The view is set up inside the GUI, which gui::show starts offscreen
proc take_picture { } {
  set block [ord::get_db_block]
  set height [ord::dbu_to_microns [[$block getDieArea] dy]]
  set width [ord::dbu_to_microns [[$block getDieArea] dx]]

  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Layers/M1" visible false
  gui::set_display_controls "Layers/M2" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Blockages/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true

  # Wires of a routed level, when PICTURE_ROUTED is 1
  if { [info exists ::env(PICTURE_ROUTED)] && $::env(PICTURE_ROUTED) } {
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
  }

  # Optional heat map over the cells, such as "Placement Density"
  if { [info exists ::env(PICTURE_HEAT_MAP)] } {
    gui::set_display_controls "Heat Maps/$::env(PICTURE_HEAT_MAP)" visible true
  }

  # About 1,600 pixels along the longer side, or PICTURE_PIXELS: a cell of a
  # large die drawn below a pixel is left out
  set pixels 1600.0
  if { [info exists ::env(PICTURE_PIXELS)] } {
    set pixels $::env(PICTURE_PIXELS)
  }
  set resolution [expr { max($height, $width) / $pixels }]
  gui::fit
  save_image -resolution $resolution $::env(PICTURE_IMAGE)
}

gui::show take_picture false
