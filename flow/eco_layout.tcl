set ::clock_tree_built 1
source flow/open_corners.tcl
unset_case_analysis [get_ports scan_en]
if {[info exists ::env(HOOKS)]} {
    source $::env(HOOKS)/repair.tcl
    source $::env(HOOKS)/estimates.tcl
}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# RELEASE CELLS
set release_cells [dict create]
foreach inst [$block getInsts] {
    dict set release_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# CONE LIST
set cone_file [open $::env(CONES)]
gets $cone_file
set cone_rows {}
while {[gets $cone_file line] >= 0} {
    lappend cone_rows [split $line \t]
}
close $cone_file

proc new_name {name} {
    return "$::eco_prefix[string trim [regsub -all {[^A-Za-z0-9]+} $name _] _]"
}

set new_cells [dict create]  ;# name to the reason it was added
set removed {}
set touched [dict create]  ;# nets whose wires go

proc touch {net} {
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set ::touched [$net getName] 1
    }
}

proc new_insts {} {
    lmap name [dict keys $::new_cells] { $::block findInst $name }
}

# The net that a cone row names: new, at a port or at a pin of the release.
proc cone_net {key} {
    regexp {^([a-z]+):(.*)$} $key -> kind name
    switch $kind {
        net {
            set net [$::block findNet [new_name $name]]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $::block [new_name $name]]
            }
        }
        port {
            set net [[$::block findBTerm $name] getNet]
        }
        pin {
            set slash [string last / $name]
            set inst [$::block findInst [string range $name 0 [expr {$slash - 1}]]]
            if {$inst eq "NULL"} {
                error "cone input $name is not in the database"
            }
            set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
        }
    }
    if {$net eq "NULL"} {
        error "cone input $key has no net in the database"
    }
    return $net
}

# EDIT
# The incremental session starts first, so that the global router follows
# every change of connection below.
global_route -start_incremental

set twins [dict create]
foreach {plain scan} $scan_swap {
    dict set twins $plain $scan
}

set reconnected {}
foreach row $cone_rows {
    lassign $row role name master pin key
    switch $role {
        gate {
            set inst [$block findInst [new_name $name]]
            if {$inst eq "NULL"} {
                set inst [odb::dbInst_create $block [$db findMaster $master] [new_name $name]]
                dict set new_cells [$inst getName] gate
            }
        }
        new {
            # Flops read from the netlist keep their brackets escaped in the
            # database, and a new one must match them, or the DEF and the
            # parasitics name it differently from the netlist.
            set name [string map {[ \\[ ] \\]} $name]
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                set inst [odb::dbInst_create $block [$db findMaster [dict get $twins $master]] $name]
                dict set new_cells $name flop
            }
        }
        register {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "changed register $name is not in the database"
            }
            set old [[$inst findITerm $pin] getNet]
            if {$old ne "NULL"} {
                touch $old
                lappend reconnected [$old getName]
                [$inst findITerm $pin] disconnect
            }
        }
    }
    set net [cone_net $key]
    [$inst findITerm $pin] connect $net
    touch $net
}
global_connect
puts "cells added [dict size $new_cells] from the cones"

# DEAD LOGIC
# Walks back from the nets that lost a load and removes every cell whose
# outputs drive nothing, repair buffers included, with the nets left empty.
proc loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc removable {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [dict exists $::new_cells [$inst getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [loads [$iterm getNet]]} {
            return 0
        }
    }
    return 1
}

set pending $reconnected
while {[llength $pending]} {
    set net [$block findNet [lindex $pending 0]]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [loads $net]} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] || ![removable $inst]} {
            continue
        }
        set inputs {}
        set outputs {}
        foreach pin [$inst getITerms] {
            set pin_net [$pin getNet]
            if {$pin_net eq "NULL" || [$pin_net getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$pin isOutputSignal]} {
                lappend outputs [$pin_net getName]
            } else {
                lappend inputs [$pin_net getName]
            }
        }
        lappend removed [list [$inst getName] [[$inst getMaster] getName] dead]
        odb::dbInst_destroy $inst
        foreach name $outputs {
            set output [$block findNet $name]
            if {![llength [$output getITerms]] && ![llength [$output getBTerms]]} {
                dict unset touched $name
                odb::dbNet_destroy $output
            }
        }
        foreach name $inputs {
            touch [$block findNet $name]
            lappend pending $name
        }
    }
}
puts "cells removed [llength $removed] as dead logic"

# TARGETS
# Each new cell goes to the mean place of the pins it connects to, new cells
# counting at their current target, in rounds until the places settle.
# Clock, reset and other wide nets would pull every cell to one point, so
# nets above the fanout limit do not count.
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc pin_place {iterm} {
    set name [[$iterm getInst] getName]
    if {[dict exists $::targets $name]} {
        return [dict get $::targets $name]
    }
    lassign [$iterm getAvgXY] found x y
    if {$found} {
        return [list $x $y]
    }
    return [centre [$iterm getInst]]
}

set edges {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend edges [list [$box yMin] [$box yMax]]
    }
}
set edges [lsort -unique -integer -index 0 $edges]
set spine {0 0}
foreach lower [lrange $edges 0 end-1] upper [lrange $edges 1 end] {
    if {[lindex $upper 0] - [lindex $lower 1] > [lindex $spine 1] - [lindex $spine 0]} {
        set spine [list [lindex $lower 1] [lindex $upper 0]]
    }
}

set fanout_limit 24
set targets [dict create]
foreach name [dict keys $new_cells] {
    dict set targets $name {}
}
for {set round 0} {$round < 40} {incr round} {
    set next [dict create]
    foreach inst [new_insts] {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            set others [lsearch -all -inline -not [$net getITerms] $iterm]
            if {[llength $others] > $fanout_limit} {
                continue
            }
            foreach other $others {
                set place [pin_place $other]
                if {[llength $place] == 2} {
                    set sum_x [expr {$sum_x + [lindex $place 0]}]
                    set sum_y [expr {$sum_y + [lindex $place 1]}]
                    incr count
                }
            }
        }
        set name [$inst getName]
        if {$count} {
            set y [expr {min(max($sum_y / $count, [lindex $spine 0]), [lindex $spine 1])}]
            dict set next $name [list [expr {$sum_x / $count}] $y]
        } else {
            dict set next $name [dict get $targets $name]
        }
    }
    set targets $next
}

# FILLERS IN THE WAY
# Fillers near the targets make room. Those that no new cell lands on go
# back after routing under their own names.
set clearing [expr {round($eco_clearing * $dbu)}]
set boxes {}
dict for {name target} $targets {
    lassign $target x y
    if {$x eq ""} {
        error "$name connects to nothing placed"
    }
    set inst [$block findInst $name]
    set master [$inst getMaster]
    $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
    $inst setPlacementStatus PLACED
    lappend boxes [list [expr {$x - $clearing}] [expr {$y - $clearing}] [expr {$x + $clearing}] [expr {$y + $clearing}]]
}

set reach [list [tcl::mathfunc::min {*}[lmap area $boxes { lindex $area 0 }]] \
    [tcl::mathfunc::min {*}[lmap area $boxes { lindex $area 1 }]] \
    [tcl::mathfunc::max {*}[lmap area $boxes { lindex $area 2 }]] \
    [tcl::mathfunc::max {*}[lmap area $boxes { lindex $area 3 }]]]
set cleared {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] <= [lindex $reach 0] || [$box xMin] >= [lindex $reach 2]
            || [$box yMax] <= [lindex $reach 1] || [$box yMin] >= [lindex $reach 3]
            || ![string match FILLER* [[$inst getMaster] getName]]} {
        continue
    }
    foreach area $boxes {
        lassign $area x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            lappend cleared [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
            odb::dbInst_destroy $inst
            break
        }
    }
}
puts "fillers cleared [llength $cleared]"

# PLACEMENT
# Every other cell is locked, so the legaliser moves only the new cells. They
# join the spine's group, since the legaliser keeps other cells out of its
# region.
proc place_new_cells {} {
    set logic [$::block findGroup spine_logic]
    foreach inst [new_insts] {
        if {[$inst getGroup] eq "NULL"} {
            $logic addInst $inst
        }
    }
    set statuses {}
    foreach inst [$::block getInsts] {
        if {![dict exists $::new_cells [$inst getName]]} {
            lappend statuses $inst [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach {inst status} $statuses {
        $inst setPlacementStatus $status
    }
}

place_new_cells
set moved 0.0
dict for {name target} $targets {
    lassign $target x y
    lassign [centre [$block findInst $name]] cx cy
    set moved [expr {max($moved, (abs($cx - $x) + abs($cy - $y)) / $dbu)}]
}
puts [format "placed %d new cells, at most %.2f um from their targets" [dict size $new_cells] $moved]

# CLOCK, SCAN ENABLE AND CHAIN
# A new flop takes the leaf clock and scan enable of the nearest clk flop of
# chains 64 to 66, and goes into that chain just ahead of it.
set chain_file [open $::env(CHAINS)]
gets $chain_file
set chains [dict create]
while {[gets $chain_file line] >= 0} {
    lassign [split $line \t] chain position name
    dict lappend chains $chain $name
}
close $chain_file

foreach inst [new_insts] {
    if {![[$inst getMaster] isSequential]} {
        continue
    }
    lassign [centre $inst] x y
    set best {}
    set best_distance inf
    for {set chain $first_top_chain} {$chain < $config_chain} {incr chain} {
        foreach name [dict get $chains $chain] {
            set flop [$block findInst $name]
            if {$flop eq "NULL" || $flop eq $inst} {
                continue
            }
            lassign [centre $flop] fx fy
            set distance [expr {abs($fx - $x) + abs($fy - $y)}]
            if {$distance < $best_distance} {
                set best [list $chain $name $flop]
                set best_distance $distance
            }
        }
    }
    lassign $best chain name neighbour

    foreach pin {CLK SE} {
        set net [[$neighbour findITerm $pin] getNet]
        [$inst findITerm $pin] connect $net
        touch $net
    }
    set scan_in [[$neighbour findITerm SI] getNet]
    [$neighbour findITerm SI] disconnect
    [$inst findITerm SI] connect $scan_in
    touch $scan_in
    set scan_out [[$inst findITerm QN] getNet]
    if {$scan_out eq "NULL"} {
        set scan_out [odb::dbNet_create $block [new_name "[$inst getName]_scan"]]
        [$inst findITerm QN] connect $scan_out
    }
    [$neighbour findITerm SI] connect $scan_out
    touch $scan_out

    set order [dict get $chains $chain]
    set position [lsearch -exact $order $name]
    dict set chains $chain [linsert $order $position [$inst getName]]
    puts [format "%s joins chain %d at %d before %s, %.2f um away, clock %s" [$inst getName] $chain $position \
        $name [expr {$best_distance / $dbu}] [[[$inst findITerm CLK] getNet] getName]]
}

set chain_list [open $::env(CHAIN_FILE) w]
puts $chain_list "chain\tposition\tinstance"
foreach chain [lsort -integer [dict keys $chains]] {
    set position 0
    foreach name [dict get $chains $chain] {
        puts $chain_list "$chain\t$position\t[string map {\\ {}} $name]"
        incr position
    }
}
close $chain_list

# GLOBAL ROUTE
proc clear_wires {} {
    foreach name [dict keys $::touched] {
        set net [$::block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}

clear_wires
global_route -end_incremental

# NEW PATHS
# Worst slack of the paths through a new cell or into a new flop.
proc new_path_slack {delay corner} {
    set cells [get_cells [dict keys $::new_cells]]
    set outputs [get_pins -of_objects $cells -filter "direction == output"]
    set flop_inputs [get_pins -of_objects [get_cells -quiet [dict keys [dict filter $::new_cells value flop]]] \
        -filter "direction == input"]
    set slack inf
    foreach option [list [list -through $outputs] [list -to $flop_inputs]] {
        if {![llength [lindex $option 1]]} {
            continue
        }
        foreach path [find_timing_paths {*}$option -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack] {
            set slack [expr {min($slack, [get_property $path slack])}]
        }
    }
    return $slack
}

estimate_parasitics -global_routing
set setup [new_path_slack max slow]
set hold [new_path_slack min fast]
puts [format "new paths on global routes: setup slack at SS %.1f ps, hold slack at FF %.1f ps" $setup $hold]

# REPAIR OF NEW PATHS
# Only new cells and new nets may change, so every other cell and net is
# kept from the repairs. Cells that the repairs add take the prefix too.
if {$setup < $eco_setup_margin || $hold < $hold_margin} {
    global_route -start_incremental
    set kept {}
    foreach inst [$block getInsts] {
        if {![dict exists $new_cells [$inst getName]] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend kept $inst
        }
    }
    foreach net [$block getNets] {
        if {![string match $eco_prefix* [$net getName]] && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend kept $net
        }
    }
    repair_timing -setup -setup_margin $eco_setup_margin
    repair_timing -hold -hold_margin $hold_margin
    foreach object $kept {
        $object setDoNotTouch 0
    }
    unset kept

    foreach name [dict keys $new_cells] {
        if {[$block findInst $name] eq "NULL"} {
            dict unset new_cells $name
        }
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $release_cells $name] && ![dict exists $new_cells $name]} {
            $inst rename $eco_prefix$name
            dict set new_cells $eco_prefix$name repair
        }
    }
    foreach inst [new_insts] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                if {![dict exists $touched [$net getName]]} {
                    $net rename $eco_prefix[$net getName]
                }
                touch $net
            }
        }
    }
    place_new_cells
    clear_wires
    global_route -end_incremental

    estimate_parasitics -global_routing
    set setup [new_path_slack max slow]
    set hold [new_path_slack min fast]
    puts [format "new paths after repair: setup slack at SS %.1f ps, hold slack at FF %.1f ps" $setup $hold]
}

# DETAILED ROUTE
set reports $::env(REPORTS)
puts "nets rerouted [dict size $touched]"
detailed_route -output_drc $reports/eco_route_drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -droute_end_iter $router_iterations -or_seed 0 -verbose 1

extract_parasitics -ext_model_file $extraction_rules
write_spef $::env(OUTPUT).spef
read_spef $::env(OUTPUT).spef
puts [format "new paths on extracted wires: setup slack at SS %.1f ps, hold slack at FF %.1f ps" \
    [new_path_slack max slow] [new_path_slack min fast]]

# FILL
# Cleared fillers that no new cell covers go back as they were, and the
# gaps left beside the new cells are filled anew.
set new_boxes [lmap inst [new_insts] { $inst getBBox }]
foreach filler $cleared {
    lassign $filler name master location orient
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation {*}$location
    set box [$inst getBBox]
    set covered 0
    foreach cell_box $new_boxes {
        if {[$box xMax] > [$cell_box xMin] && [$box xMin] < [$cell_box xMax]
                && [$box yMax] > [$cell_box yMin] && [$box yMin] < [$cell_box yMax]} {
            set covered 1
            break
        }
    }
    if {$covered} {
        odb::dbInst_destroy $inst
        lappend removed [list $name $master fill]
    } else {
        $inst setPlacementStatus PLACED
    }
}
filler_placement -prefix ${eco_prefix}FILLER_ $filler_cells
foreach inst [$block getInsts] {
    if {[string match ${eco_prefix}FILLER_* [$inst getName]]} {
        dict set new_cells [$inst getName] fill
    }
}
global_connect
check_placement -verbose

# CHECKS
check_antennas -report_file $reports/eco_antenna.rpt
drt::check_drc -output_file $reports/eco_route_check.rpt

# UNCHANGED CELLS
# Every cell of the release that is still there must keep its master, place
# and orientation, and every one that is gone must be listed as removed.
set changed {}
set missing 0
dict for {name place} $release_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        incr missing
    } elseif {[list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] ne $place} {
        lappend changed $name
    }
}
puts "release cells changed [llength $changed], gone [expr {$missing}], listed as removed [llength $removed]"
if {[llength $changed] || $missing != [llength $removed]} {
    error "cells of the release changed: [lrange $changed 0 9]"
}

# CELL AND NET LISTS
set cell_list [open $reports/eco_cells.rpt w]
puts $cell_list "change\tinstance\tmaster\treason"
set counts [dict create]
dict for {name reason} $new_cells {
    puts $cell_list "added\t$name\t[[[$block findInst $name] getMaster] getName]\t$reason"
    dict incr counts "added $reason"
}
foreach entry $removed {
    puts $cell_list "removed\t[join $entry \t]"
    dict incr counts "removed [lindex $entry 2]"
}
close $cell_list
dict for {kind count} $counts {
    puts "cells $kind $count"
}

set net_list [open $reports/eco_nets.rpt w]
foreach name [lsort [dict keys $touched]] {
    if {[$block findNet $name] ne "NULL"} {
        puts $net_list $name
    }
}
close $net_list
puts "nets rerouted [dict size $touched]"

# RESULTS
write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
write_verilog $::env(OUTPUT).v
