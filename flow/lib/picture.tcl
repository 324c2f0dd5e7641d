# Layout pictures, drawn by OpenROAD from a DEF

proc save_layout_picture {tech_lef cell_lef def png} {
    read_lef $tech_lef
    read_lef $cell_lef
    read_def $def
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    save_image -resolution 1.0 $png
}
