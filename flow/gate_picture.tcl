source $::env(SETTINGS)
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $::env(INPUT)

# The clock gates are picked out over the placement: the rank gates and their
# registers, the delay line's entries, and the coefficient store's gates.
set view {
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Nets/*" visible false
    select -type Inst -name delay_entry* -highlight 1
    select -type Inst -name entry* -highlight 1
    select -type Inst -name u_coef_store.pixel* -highlight 3
    select -type Inst -name *u_icg -highlight 0
}
append view "save_image -resolution $::env(RESOLUTION) $::env(OUTPUT)\n"
gui::show $view false
