source $::env(SETTINGS)

# CORNERS
# Reports also load the typical corner when they are given CORNERS.
set corners {slow fast}
if {[info exists ::env(CORNERS)]} {
    set corners $::env(CORNERS)
}
define_corners {*}$corners
foreach corner $corners {
    foreach lib [set liberty_$corner] {
        read_liberty -corner $corner $lib
    }
}

# DESIGN
read_db $::env(INPUT)
set_dont_use $dont_use_cells
set_dont_use [rvt_logic [lmap cell [get_lib_cells *] { get_name $cell }]]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# CONSTRAINTS AND WIRES
read_sdc $::env(SDC_FILE)
source $rc_script
set_wire_rc -clock -layer $clock_wire_layer
