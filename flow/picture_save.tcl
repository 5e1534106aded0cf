# Save the layout picture

# Hide the supply nets and the top layers so that the floorplan, the cells and the signal wires read
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Layers/TopMetal1" visible false
gui::set_display_controls "Layers/TopMetal2" visible false

# Mark the cells that a list names, with every net and the fill hidden so that the marks show
if {[info exists ::env(PICTURE_MARK)]} {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    set marked 0
    set handle [open $::env(PICTURE_MARK)]
    foreach name [split [string trim [read $handle]] \n] {
        if {[[ord::get_db_block] findInst $name] eq "NULL"} continue
        gui::highlight_inst $name 0
        incr marked
    }
    close $handle
    puts "Marked $marked cells"
}
save_image -resolution $::env(PICTURE_RESOLUTION) [file normalize $::env(PICTURE_PNG)]
