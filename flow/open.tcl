source $::env(SETTINGS)

# LIBRARIES AND DESIGN
foreach lib $liberty_slow {
    read_liberty $lib
}
if {[file extension $::env(INPUT)] eq ".odb"} {
    read_db $::env(INPUT)
} else {
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    read_verilog $::env(INPUT)
    link_design $::env(DESIGN)
}

set_dont_use $dont_use_cells
set_dont_use [rvt_logic [lmap cell [get_lib_cells *] { get_name $cell }]]
if {[llength [[ord::get_db_block] getRows]]} {
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
}
