# The congestion map of the route probe, drawn by the layout viewer.
gui::fit
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
save_image -resolution 0.2 $::picture
