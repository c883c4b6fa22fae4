source $::env(SETTINGS)
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $::env(INPUT)

# The supply mesh on M8 and M9 covers the whole die, so it is hidden to show
# the signal and clock wires over the tiles and the cells in the spine.
set view {
    gui::set_display_controls "Layers/M8" visible false
    gui::set_display_controls "Layers/M9" visible false
    gui::set_display_controls "Layers/V8" visible false
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Misc/Instances/Names" visible true
}
append view "save_image -resolution 0.25 $::env(OUTPUT)\n"
gui::show $view false
