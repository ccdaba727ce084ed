read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
set stage 3_place
if {[info exists ::env(PICTURE_STAGE)]} {
  set stage $::env(PICTURE_STAGE)
}
read_def $::env(RESULTS_DIR)/$stage.def

# The image is drawn in the window's own session, which gui::show starts and ends.
proc draw_placement {} {
  gui::fit
  gui::set_display_controls "Layers/*" visible false
  set layers {M6 M7}
  if {[info exists ::env(PICTURE_LAYERS)]} {
    set layers $::env(PICTURE_LAYERS)
  }
  foreach layer $layers {
    gui::set_display_controls "Layers/$layer" visible true
  }
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
  save_image -resolution [expr {$height / 600.0}] $::env(PICTURE)
}
gui::show draw_placement false
