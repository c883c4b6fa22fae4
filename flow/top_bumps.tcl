source $::env(SETTINGS)
read_db $::env(INPUT)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]

# STRAPS
# The centre line of every M9 strap of each supply net, in microns.
set straps [dict create $power_net {} $ground_net {}]
foreach net_name [list $power_net $ground_net] {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $bump_layer} {
                continue
            }
            dict lappend straps $net_name [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        }
    }
}

# BUMPS
# Each rail has its own square array of bumps, the ground array half a pitch
# above the supply array, both centred on the die. A bump feeds every strap of
# its net under its pad at the pad's middle and near both ends.
set across [expr {int(floor(($width - $bump_pad) / $bump_pitch)) + 1}]
set up [expr {int(floor(($height - $bump_pitch / 2 - $bump_pad) / $bump_pitch)) + 1}]
set first_x [expr {($width - ($across - 1) * $bump_pitch) / 2}]
set first_y [expr {($height - ($up - 1) * $bump_pitch - $bump_pitch / 2) / 2}]
set output [open $::env(OUTPUT) w]
puts $output "\[power\]"
foreach net_name [list $power_net $ground_net] shift [list 0 [expr {$bump_pitch / 2}]] {
    set points {}
    for {set column 0} {$column < $across} {incr column} {
        for {set row 0} {$row < $up} {incr row} {
            set x [expr {$first_x + $column * $bump_pitch}]
            set y [expr {$first_y + $row * $bump_pitch + $shift}]
            foreach strap [lsort -real -unique [dict get $straps $net_name]] {
                if {abs($strap - $x) > $bump_pad / 2} {
                    continue
                }
                foreach offset [list [expr {1 - $bump_pad / 2}] 0 [expr {$bump_pad / 2 - 1}]] {
                    lappend points [format {["%s", %.2f, %.2f]} $bump_layer $strap [expr {$y + $offset}]]
                }
            }
        }
    }
    puts $output "sources.$net_name = \[\n    [join $points ",\n    "],\n\]"
    puts "$net_name: [expr {$across * $up}] bumps, [llength $points] feed points"
}
close $output
