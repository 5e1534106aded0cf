# Save the layout picture

# Hide the supply nets and the top layers so that the floorplan, the cells and the signal wires read
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Layers/TopMetal1" visible false
gui::set_display_controls "Layers/TopMetal2" visible false
save_image -resolution $::env(PICTURE_RESOLUTION) [file normalize $::env(PICTURE_PNG)]
