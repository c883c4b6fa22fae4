source flow/open.tcl
source flow/spare_list.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    expr {$value / double($::dbu)}
}

proc port_net {name} {
    set port [$::block findBTerm $name]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "no net on port $name"
    }
    return [$port getNet]
}

# GROUP CENTRES
# Each group is {name x y clock}, in database units.
set groups {}
if {$spare_layout eq "grid"} {
    set area [$block getCoreArea]
    for {set row 0} {$row < $spare_grid} {incr row} {
        for {set column 0} {$column < $spare_grid} {incr column} {
            set x [expr {round([$area xMin] + ($column + 0.5) * [$area dx] / $spare_grid)}]
            set y [expr {round([$area yMin] + ($row + 0.5) * [$area dy] / $spare_grid)}]
            lappend groups [list r${row}c${column} $x $y $clock_port]
        }
    }
} elseif {$spare_layout eq "spine"} {
    set region [$block findRegion $spare_region]
    if {$region eq "NULL"} {
        error "no region $spare_region"
    }
    set area [lindex [$region getBoundaries] 0]
    # The pitch is at most the settings' pitch, which the floorplan check holds.
    set count [expr {max(1, int(ceil([microns [$area dx]] / $spare_pitch - 1e-6)))}]
    set y [expr {([$area yMin] + [$area yMax]) / 2}]
    for {set k 0} {$k < $count} {incr k} {
        set x [expr {round([$area xMin] + ($k + 0.5) * [$area dx] / $count)}]
        lappend groups [list [format spine%02d $k] $x $y $clock_port]
    }
    puts [format "spine groups: %d at a pitch of %.2f um" $count [microns [expr {[$area dx] / $count}]]]

    # A named group sits at the median of its module's cells.
    foreach {name pattern} $spare_anchors {
        set xs {}
        set ys {}
        foreach inst [$block getInsts] {
            if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
                set box [$inst getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
        if {![llength $xs]} {
            error "no cell matches $pattern for spare group $name"
        }
        set middle [expr {[llength $xs] / 2}]
        set x [lindex [lsort -integer $xs] $middle]
        set y [lindex [lsort -integer $ys] $middle]
        set clock [expr {$name in $spare_config_groups ? $config_clock : $clock_port}]
        lappend groups [list $name $x $y $clock]
        puts [format "group %s at the median of %d cells matching %s" $name [llength $xs] $pattern]
    }
} else {
    error "unknown spare layout $spare_layout"
}

# The flops must hang on the net that clocks the other registers, so that the
# tree balances them with the rest.
foreach clock [lsort -unique [lmap group $groups { lindex $group 3 }]] {
    set net [port_net $clock]
    set registers 0
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
            incr registers
        }
    }
    if {!$registers} {
        error "port $clock clocks no register directly"
    }
    puts "$clock: [$net getName] clocks $registers registers"
}

# FREE SITES
# Only rows inside the area count. Taps, tiles with their halo and other fixed
# cells take their sites out, and so does each spare once it is placed.
set rows {}
set row_starts [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < [$area yMin] || [$box yMax] > [$area yMax]} {
        continue
    }
    dict lappend row_starts [$box yMin] [llength $rows]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getSpacing] [$row getOrient]]
}
if {![llength $rows]} {
    error "no rows inside the spare area"
}
set row_ys [lsort -integer [dict keys $row_starts]]
set taken [dict create]

proc take {x0 y0 x1 y1} {
    set first [lsearch -sorted -integer -bisect $::row_ys $y0]
    for {set k [expr {max($first, 0)}]} {$k < [llength $::row_ys]} {incr k} {
        set y [lindex $::row_ys $k]
        if {$y >= $y1} {
            break
        }
        foreach index [dict get $::row_starts $y] {
            lassign [lindex $::rows $index] row_x0 row_y0 row_x1 row_y1
            if {$row_y1 > $y0 && $x1 > $row_x0 && $x0 < $row_x1} {
                dict lappend ::taken $index [list $x0 $x1]
            }
        }
    }
}

set halo [expr {[info exists macro_halo] ? round($macro_halo * $dbu) : 0}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$inst isFixed] && ![$master isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set margin [expr {[$master isBlock] ? $halo : 0}]
    take [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}

# Returns {row x cost}: the free place for a cell of the given width whose
# centre lies nearest (Manhattan) to the point, with rows in order of distance.
proc nearest_place {order width x y} {
    set best {}
    set best_cost Inf
    foreach index $order {
        lassign [lindex $::rows $index] row_x0 row_y0 row_x1 row_y1 spacing
        set dy [expr {abs(($row_y0 + $row_y1) / 2.0 - $y)}]
        if {$dy >= $best_cost} {
            break
        }
        set start $row_x0
        set gaps {}
        foreach span [lsort -integer -index 0 [expr {[dict exists $::taken $index] ? [dict get $::taken $index] : {}}]] {
            lassign $span x0 x1
            if {$x0 > $start} {
                lappend gaps [list $start $x0]
            }
            set start [expr {max($start, $x1)}]
        }
        lappend gaps [list $start $row_x1]
        foreach gap $gaps {
            lassign $gap gap_x0 gap_x1
            set low [expr {$row_x0 + int(ceil(($gap_x0 - $row_x0) / double($spacing))) * $spacing}]
            set high [expr {$row_x0 + int(floor(($gap_x1 - $width - $row_x0) / double($spacing))) * $spacing}]
            if {$low > $high} {
                continue
            }
            set wanted [expr {$row_x0 + round(($x - $width / 2.0 - $row_x0) / double($spacing)) * $spacing}]
            set place [expr {min(max($wanted, $low), $high)}]
            set cost [expr {abs($place + $width / 2.0 - $x) + $dy}]
            if {$cost < $best_cost} {
                set best_cost $cost
                set best [list $index $place $cost]
            }
        }
    }
    return $best
}

# CELLS OF A GROUP
# The flop goes first and the tie cell next, so that the largest cell and the
# tie net's driver sit nearest the centre.
set kinds {}
foreach {kind cell count} $spare_group_cells {
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
        error "no cell $cell for spare kind $kind"
    }
    foreach pattern $dont_use_cells {
        if {[string match $pattern $cell]} {
            error "spare kind $kind is $cell, which the flow does not use"
        }
    }
    if {[llength [rvt_logic [list $cell]]]} {
        error "spare kind $kind is $cell, RVT logic, which the flow does not use"
    }
    set inputs [lmap mterm [$master getMTerms] {
        expr {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND} ? [$mterm getName] : [continue]}
    }]
    set rank [expr {[$master isSequential] ? 0 : ([llength $inputs] ? 2 : 1)}]
    lappend kinds [list $rank $kind $master $count]
}
set kinds [lsort -integer -index 0 $kinds]
if {[llength [lsearch -all -index 0 $kinds 1]] != 1} {
    error "a spare group needs exactly one kind of tie cell"
}

# CREATE, PLACE AND TIE
# At the top the spares join the spine's group like the logic around them.
# With flops in the spine outside every group, the tree builder found no
# room there and put nearly all of its buffers in the channel crossings, 40
# of them beside the hub, which raised the spine's drop to 2.5%.
set scan_enable [port_net scan_en]
set spare_group_logic NULL
if {$spare_layout eq "spine"} {
    set spare_group_logic [lindex [$region getGroups] 0]
    if {$spare_group_logic eq "" || $spare_group_logic eq "NULL"} {
        error "region $spare_region holds no group"
    }
}
foreach group $groups {
    lassign $group name x y clock
    set distances {}
    set index 0
    foreach row $rows {
        lassign $row - row_y0 - row_y1
        lappend distances [list $index [expr {abs(($row_y0 + $row_y1) / 2.0 - $y)}]]
        incr index
    }
    set order [lmap pair [lsort -real -index 1 $distances] { lindex $pair 0 }]

    set tie_net [odb::dbNet_create $block spare_${name}_tie]
    set farthest 0.0
    foreach entry $kinds {
        lassign $entry rank kind master count
        for {set k 0} {$k < $count} {incr k} {
            set place [nearest_place $order [$master getWidth] $x $y]
            if {![llength $place]} {
                error "no free site for a $kind of spare group $name"
            }
            lassign $place index place_x cost
            lassign [lindex $rows $index] - row_y0 - - - orient
            set inst [odb::dbInst_create $block $master spare_${name}_${kind}_$k]
            $inst setOrient $orient
            $inst setLocation $place_x $row_y0
            $inst setPlacementStatus FIRM
            if {$spare_group_logic ne "NULL"} {
                $spare_group_logic addInst $inst
            }
            take $place_x $row_y0 [expr {$place_x + [$master getWidth]}] [expr {$row_y0 + 1}]
            set farthest [expr {max($farthest, $cost)}]

            foreach iterm [input_iterms $inst] {
                switch [[$iterm getMTerm] getName] {
                    CLK { $iterm connect [port_net $clock] }
                    SE { $iterm connect $scan_enable }
                    SI {}
                    default { $iterm connect $tie_net }
                }
            }
            if {$rank == 1} {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isOutputSignal]} {
                        $iterm connect $tie_net
                    }
                }
            }

            # A kept sink can stop the tree builder, so the flops are held by
            # their placement status alone until the tree is built.
            if {$rank != 0} {
                $inst setDoNotTouch 1
            }
        }
    }
    $tie_net setDoNotTouch 1
    puts [format "group %-12s centre (%.2f, %.2f) um, farthest cell centre %.2f um away" \
        $name [microns $x] [microns $y] [microns $farthest]]
}
global_connect

# RESULTS
report_spares $block
write_spare_list $block $::env(SPARE_LIST)
write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
