read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/$::env(STAGE_NAME).def

proc save_views {} {
  set prefix $::env(REPORTS_DIR)/$::env(STAGE_NAME)
  set die_height [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dy]]
  set resolution [expr {$die_height / 2000.0}]
  gui::fit

  # whole layout
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution $resolution ${prefix}_layout.png
  save_image -resolution [expr {$die_height / 900.0}] ${prefix}_layout_small.png

  # cells and macros without the supply grid and the nets
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible false
  save_image -resolution $resolution ${prefix}_cells.png
  save_image -resolution [expr {$die_height / 900.0}] ${prefix}_cells_small.png

  # placement density and estimated congestion
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  save_image -resolution $resolution ${prefix}_density.png
  gui::set_display_controls "Heat Maps/Placement Density" visible false
  gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
  save_image -resolution $resolution ${prefix}_congestion.png
}

# the viewer's settings only work inside its window, which draws off screen here
gui::show save_views false
