# Layout picture

# Read the kit's views and the design
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Hide the metal layers and fill, so the macros and cells show, with the
# clock nets drawn over them
set hidden {}
foreach control {Layers/* Instances/Physical/* Nets/*} {
    lappend hidden -display_option [list $control false]
}
foreach control {Nets/Clock Layers/M4 Layers/M5 Layers/M6 Layers/M7} {
    lappend hidden -display_option [list $control true]
}

save_image -resolution $::env(PICTURE_RESOLUTION) {*}$hidden $::env(PICTURE_FILE)
