# Layout picture

# Read the kit's views and the design
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Hide the supply mesh and fill, so the macros, cells and signal wires show
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false

save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_FILE)
