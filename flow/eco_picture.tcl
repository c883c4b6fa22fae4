source $::env(SETTINGS)
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $::env(INPUT)

# CELLS OF THE CHANGE
# Added gates, flops and repair cells are highlighted in colours of their
# own, fillers are not.
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set cell_list [open $::env(CELLS)]
gets $cell_list
set names {}
set groups {}
while {[gets $cell_list line] >= 0} {
    lassign [split $line \t] change name master reason
    if {$change eq "added" && $reason ne "fill"} {
        lappend names $name
        lappend groups [lsearch {gate flop repair} $reason]
    }
}
close $cell_list
if {![llength $names]} {
    error "no added cells in $::env(CELLS)"
}

set x0 inf
set y0 inf
set x1 -inf
set y1 -inf
foreach name $names {
    set box [[$block findInst $name] getBBox]
    set x0 [expr {min($x0, [$box xMin] / $micron)}]
    set y0 [expr {min($y0, [$box yMin] / $micron)}]
    set x1 [expr {max($x1, [$box xMax] / $micron)}]
    set y1 [expr {max($y1, [$box yMax] / $micron)}]
}
set margin 3.0
set area [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
puts [format "%d cells in %.1f x %.1f um" [llength $names] [expr {$x1 - $x0}] [expr {$y1 - $y0}]]

# Layers and fillers are hidden, since the spine's routing covers every cell
# at this scale. The viewer takes glob patterns, so brackets match as any
# character.
set view {
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
}
foreach name $names group $groups {
    append view "select -type Inst -name {[string map {\[ ? \] ?} $name]} -highlight $group\n"
}
append view "save_image -area {$area} -resolution 0.02 $::env(OUTPUT)\n"
gui::show $view false
