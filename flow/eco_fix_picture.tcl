source $::env(SETTINGS)
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $::env(INPUT)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# SPARES AND NETS OF THE FIX
set groups [dict create]  ;# group to its used spares
set channel [open $::env(SPARES)]
set header [split [gets $channel] \t]
set fix_column [lsearch $header fix]
if {$fix_column < 0} {
    error "$::env(SPARES) has no fix column"
}
while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields $fix_column] ne "-"} {
        dict lappend groups [lindex $fields 0] [lindex $fields 1]
    }
}
close $channel
if {![dict size $groups]} {
    error "no spare is marked in $::env(SPARES)"
}

set nets {}
set channel [open $::env(FIX_NETS)]
gets $channel
while {[gets $channel line] >= 0} {
    lappend nets [lindex [split $line \t] 0]
}
close $channel

# AREAS
# Each group's used spares and the cells on their new nets, with a margin,
# and one picture of all of them. Tapped nets can run far along the spine,
# so they are drawn but do not set an area.
proc fix_area {spares} {
    set boxes {}
    foreach name $spares {
        set inst [$::block findInst $name]
        lappend boxes [$inst getBBox]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [string match ${::eco_new_net_prefix}* [$net getName]]} {
                foreach other [$net getITerms] {
                    lappend boxes [[$other getInst] getBBox]
                }
            }
        }
    }
    set x0 inf
    set y0 inf
    set x1 -inf
    set y1 -inf
    foreach box $boxes {
        set x0 [expr {min($x0, [$box xMin] / $::micron)}]
        set y0 [expr {min($y0, [$box yMin] / $::micron)}]
        set x1 [expr {max($x1, [$box xMax] / $::micron)}]
        set y1 [expr {max($y1, [$box yMax] / $::micron)}]
    }
    set margin 2.0
    return [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

# VIEW
# Other wires and the fillers are hidden, so the used spares (first colour)
# and the fix's wires (one colour a net) stand out against the cells. The
# viewer takes glob patterns, so brackets match as any character. The whole
# picture is kept under about 2,000 pixels across.
set view {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Layers/M8" visible false
    gui::set_display_controls "Layers/M9" visible false
    gui::set_display_controls "Misc/Instances/Names" visible true
}
foreach name [concat {*}[dict values $groups]] {
    append view "select -type Inst -name {[string map {\[ ? \] ?} $name]} -highlight 0\n"
}
set colour 1
foreach name $nets {
    append view "select -type Net -name {[string map {\[ ? \] ?} $name]} -highlight [expr {$colour % 8}]\n"
    incr colour
}

set area [fix_area [concat {*}[dict values $groups]]]
set resolution [expr {max(0.005, ([lindex $area 2] - [lindex $area 0]) / 2000.0)}]
append view "save_image -area {$area} -resolution $resolution $::env(OUTPUT)\n"
dict for {group spares} $groups {
    set group_area [fix_area $spares]
    append view "save_image -area {$group_area} -resolution 0.005 [file rootname $::env(OUTPUT)]_$group.png\n"
    puts [format "group %s: %d spares in %.1f x %.1f um" $group [llength $spares] \
        [expr {[lindex $group_area 2] - [lindex $group_area 0]}] [expr {[lindex $group_area 3] - [lindex $group_area 1]}]]
}
gui::show $view false
