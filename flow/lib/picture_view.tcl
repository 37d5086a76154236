gui::fit
# Wires are left out unless PICTURE_NETS is set, for a routed stage.
set show_nets [expr {[info exists ::env(PICTURE_NETS)] && $::env(PICTURE_NETS) ne ""}]
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Nets/Signal" visible $show_nets
gui::set_display_controls "Nets/Clock" visible $show_nets
gui::set_display_controls "Misc/Regions" visible true
set die [[ord::get_db_block] getDieArea]
set resolution [expr {[ord::dbu_to_microns [$die dy]] / 1400.0}]
save_image -resolution $resolution $::env(PICTURE_PNG)
