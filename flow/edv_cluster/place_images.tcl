# Placement pictures: cells and macros, congestion, density and the worst path

set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
set resolution [expr { $height / 600.0 }]
set stem $::env(REPORTS_DIR)/3_place

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -resolution $resolution ${stem}_layout.png

gui::set_display_controls "Heat Maps/Routing Congestion" visible true
save_image -resolution $resolution ${stem}_congestion.png
gui::set_display_controls "Heat Maps/Routing Congestion" visible false

gui::set_display_controls "Heat Maps/Placement Density" visible true
save_image -resolution $resolution ${stem}_density.png
gui::set_display_controls "Heat Maps/Placement Density" visible false

gui::set_display_controls "Timing Path/*" visible true
gui::show_worst_path
save_image -resolution $resolution ${stem}_worst_path.png
