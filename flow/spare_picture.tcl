source $::env(SETTINGS)
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $::env(INPUT)

# Wires hide the small cells, so only the placement is drawn, with the
# spares picked out.
set view {
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Nets/*" visible false
    select -type Inst -name spare_* -highlight 0
}
append view "save_image -resolution $::env(RESOLUTION) $::env(OUTPUT)\n"
gui::show $view false
