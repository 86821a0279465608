# Placement pictures: cells and macros, density, congestion and the worst path

set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
set resolution [expr { $height / 660.0 }]
set stem $::env(REPORTS_DIR)/3_place

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Misc/Detailed view" visible true
gui::set_display_controls "Misc/Scale bar" visible true
save_image -resolution $resolution ${stem}_layout.png

# Heat maps are only filled once asked to rebuild.
foreach { map control file } {
  Placement "Placement Density" density
  Routing "Routing Congestion" congestion
} {
  gui::set_display_controls "Heat Maps/$control" visible true
  gui::set_heatmap $map rebuild
  save_image -resolution $resolution ${stem}_$file.png
  gui::set_display_controls "Heat Maps/$control" visible false
}

gui::set_display_controls "Timing Path/*" visible true
gui::show_worst_path
save_image -resolution $resolution ${stem}_worst_path.png
