# Save the layout picture

# Hide nets and the top layers so that the floorplan and the cells read
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/TopMetal1" visible false
gui::set_display_controls "Layers/TopMetal2" visible false
save_image -resolution $::env(PICTURE_RESOLUTION) [file normalize $::env(PICTURE_PNG)]
