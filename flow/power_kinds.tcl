proc plain {object} { string map {\\ {} / .} [get_full_name $object] }

# A port's own pin has no net in the layout's network, so its net is found by
# the port's name.
proc port_net {port} {
    get_nets -quiet [get_full_name $port]
}

# CELL KINDS
set registers {}
foreach inst [all_registers -cells -edge_triggered] { dict set registers [plain $inst] 1 }

set kind [dict create]
set instances {}
foreach inst [sta::network_leaf_instances] {
    set name [plain $inst]
    set cell [get_property $inst ref_name]
    set liberty [$inst liberty_cell]
    if {$liberty eq "NULL" || [regexp {^(FILLER|TAPCELL|DECAP)} $cell]} {
        dict set kind $name physical
        continue
    }
    lappend instances $inst
    if {![string match *_ASAP7_75t_* $cell]} {
        dict set kind $name macro
    } elseif {[string match ICG* $cell]} {
        dict set kind $name clock_gate
    } elseif {[dict exists $registers $name]} {
        dict set kind $name register
    } else {
        dict set kind $name logic
    }
}

# CLOCK TREE
# Walk from each clock port through buffers, inverters and gates. A register,
# a macro or any other cell ends the walk.
set queue {}
foreach port $clock_ports {
    foreach object [get_ports -quiet $port] { lappend queue [port_net $object] }
}
set seen [dict create]
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "" || $net eq "NULL" || [dict exists $seen [plain $net]]} continue
    dict set seen [plain $net] 1
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] ne "input"} continue
        set inst [$pin instance]
        set name [plain $inst]
        set liberty [$inst liberty_cell]
        if {$liberty eq "NULL"} continue
        set gate [expr {[dict get $kind $name] eq "clock_gate"}]
        if {!$gate && ![$liberty is_buffer] && ![$liberty is_inverter]} continue
        if {!$gate} { dict set kind $name clock_tree }
        foreach output [get_pins -quiet -of_objects $inst -filter "direction == output"] {
            lappend queue [$output net]
        }
    }
}
