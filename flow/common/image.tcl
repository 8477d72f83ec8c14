# Layout pictures

# Size the pictures to about 170,000 and 80,000 pixels, which keeps them
# under 300 kB
set height [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dy]]
set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
set resolution [expr { sqrt($width * $height / 170000.0) }]

gui::clear_highlights -1
gui::clear_selections
gui::fit

# Show macros, pins and the cell density, without routes or the power grid.
# A density map shows where the cells are at any scale, unlike their outlines.
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/Metal4" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Heat Maps/Placement Density" visible true
save_image -resolution $resolution $::env(REPORTS_DIR)/3_7_placement.png

# Show the congestion map from the global route
gui::set_display_controls "Heat Maps/Placement Density" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
save_image -resolution [expr { 1.45 * $resolution }] $::env(REPORTS_DIR)/3_7_congestion.png
