gui::fit
gui::set_display_controls "*" visible false
foreach layer [split $::env(PICTURE_LAYERS)] {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Misc/Detailed view" visible true
gui::set_display_controls "Misc/Regions" visible true
if {[info exists ::env(PICTURE_SUPPLY)]} {
  gui::set_display_controls "Nets/Power" visible true
  gui::set_display_controls "Nets/Ground" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible true
}
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
exit
