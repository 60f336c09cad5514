# ==============================================================
# layout_picture_gui.tcl  Display settings for the layout picture
# ==============================================================

# Macros, pins and the placement density map. Single cells are too small
# to draw at this width, and a picture of them does not compress.
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Instances/Pads/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Heat Maps/Placement Density" visible true
gui::set_heatmap Placement ShowLegend 1
save_image -width 900 $::env(PICTURE_PNG)
