# LAYOUT PICTURE
# Cells, macros, pins and signal wires without the power grid, half a pixel for each micron
read_db $::env(TOP_DB)
gui::show "
    gui::set_display_controls {Nets/Power} visible false
    gui::set_display_controls {Nets/Ground} visible false
    gui::set_display_controls {Instances/Physical/*} visible false
    gui::set_display_controls {Misc/Scale bar} visible true
    gui::fit
    save_image -resolution 2 $::env(TOP_PICTURE)
" false
