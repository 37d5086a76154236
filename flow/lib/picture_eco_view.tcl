gui::fit
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
gui::set_display_controls "Misc/Regions" visible true
foreach name $::eco_nets {
  select -type Net -name $name -highlight 0
}
gui::clear_selections
set die [[ord::get_db_block] getDieArea]
save_image -resolution [expr {[ord::dbu_to_microns [$die dy]] / 1400.0}] $::env(PICTURE_PNG)

# Around the spare gates only the changed nets are drawn, over the cells.
set width [expr {[lindex $::eco_area 2] - [lindex $::eco_area 0]}]
save_image -area $::eco_area -resolution [expr {$width / 1000.0}] $::env(PICTURE_ZOOM_PNG)
