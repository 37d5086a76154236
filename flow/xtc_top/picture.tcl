# The top's cells are too small to see at the scale of the die, so its pictures are the placement density and the
# estimated routing congestion (RUDY) over the tiles, channels and bands, in 5 um bins.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

proc draw_density {} {
  gui::fit
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Misc/Regions" visible true
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  gui::set_heatmap Placement GridX 5
  gui::set_heatmap Placement GridY 5
  gui::set_heatmap Placement ShowLegend 1
  set die [[ord::get_db_block] getDieArea]
  set resolution [expr {[ord::dbu_to_microns [$die dy]] / 1400.0}]
  save_image -resolution $resolution $::env(PICTURE_PNG)

  gui::set_display_controls "Heat Maps/Placement Density" visible false
  gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
  gui::set_heatmap RUDY GridX 5
  gui::set_heatmap RUDY GridY 5
  gui::set_heatmap RUDY ShowLegend 1
  save_image -resolution $resolution [string map {.png _congestion.png} $::env(PICTURE_PNG)]
}
gui::show draw_density false
