source flow/open.tcl
read_sdc $::env(SDC_FILE)
source $rc_script

# OUTLINE
set core_low $core_margin
set core_high [expr {$core_margin + $core_side}]
set die_side [expr {$core_side + 2 * $core_margin}]
initialize_floorplan -site $site \
    -die_area "0 0 $die_side $die_side" \
    -core_area "$core_low $core_low $core_high $core_high"
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# PINS
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]]
    }
    return $names
}

# Places the ports evenly along one edge, from one point to another, in the order given.
proc spread_pins {names edge layer from to} {
    set step [expr {($to - $from) / [llength $names]}]
    set along [expr {$from + 0.5 * $step}]
    foreach name $names {
        switch $edge {
            north { set location [list $along $::die_side] }
            south { set location [list $along 0] }
            west  { set location [list 0 $along] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        set along [expr {$along + $step}]
    }
}

set pin_start [expr {$core_low + 1.0}]
set pin_end [expr {$core_high - 1.0}]
set middle [expr {$die_side / 2}]
set gap 1.0

place_pin -pin_name $clock_port -layer $pin_layer_horizontal \
    -location [list 0 $middle] -force_to_die_boundary

spread_pins [port_names $north_pins] north $pin_layer_vertical $pin_start $pin_end
spread_pins [port_names $south_pins] south $pin_layer_vertical $pin_start $pin_end

# The west groups are listed north to south and are placed from the clock pin
# outwards, so both lists are reversed.
spread_pins [lreverse [port_names $west_pins_above]] west $pin_layer_horizontal [expr {$middle + $gap}] $pin_end
spread_pins [lreverse [port_names $west_pins_below]] west $pin_layer_horizontal $pin_start [expr {$middle - $gap}]

# RESULTS
write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
