# ============================================================================
# image.tcl : picture of the placed layout
# ============================================================================
# Run as openroad -exit flow/image.tcl with PLACED_ODB and IMAGE set. The
# picture is drawn by a hidden GUI, which needs QT_QPA_PLATFORM=offscreen.
proc draw_placement {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Shape Types/*" visible true

  set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
  save_image -resolution [expr {$height / 1000.0}] $::env(IMAGE)
}

read_db $::env(PLACED_ODB)
gui::show draw_placement false
