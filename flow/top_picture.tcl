source $::env(SETTINGS)
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $::env(INPUT)

# The power mesh covers the whole die, so wires are hidden to show the cells
# in the spine and the channels. Display controls need the viewer, which is
# started without a window for this.
set view {
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Misc/Instances/*" visible false
    gui::set_display_controls "Misc/Instances/Names" visible true
}
append view "save_image -resolution 0.25 $::env(OUTPUT)\n"
gui::show $view false
