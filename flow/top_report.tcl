source flow/open.tcl
read_sdc $::env(SDC_FILE)
source $rc_script
estimate_parasitics -placement

set reports $::env(REPORTS)
file mkdir $reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    expr {$value / double($::dbu)}
}

# TIMING
report_checks -path_delay max -group_path_count 10 -fields {slew cap input_pins fanout} -digits 1 > $reports/paths_setup.rpt
report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $reports/ends_setup.rpt
report_checks -path_delay min -group_path_count 20 -format end -digits 1 > $reports/ends_hold.rpt
check_setup -verbose > $reports/check_setup.rpt

set summary [open $reports/summary.rpt w]
set wns [worst_slack -max]
puts $summary [format "setup WNS %.1f ps, TNS %.1f ps at SS (placed, estimated wires, ideal clocks)" \
    [expr {min($wns, 0)}] [total_negative_slack -max]]
puts $summary [format "worst setup slack %.1f ps, worst hold slack %.1f ps" $wns [worst_slack -min]]

puts $summary "\nworst paths"
puts $summary [format "%8s  %-50s  %s" slack startpoint endpoint]
foreach path [lrange [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] 0 9] {
    puts $summary [format "%8.1f  %-50s  %s" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# FLOORPLAN
# The spine is the widest gap between two rows of tiles, as in placement.
set die [$block getDieArea]
set tile_boxes {}
set tile_edges {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend tile_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lappend tile_edges [list [$box yMin] [$box yMax]]
    }
}
set tile_edges [lsort -unique -integer -index 0 $tile_edges]
set spine_low 0
set spine_high 0
foreach lower [lrange $tile_edges 0 end-1] upper [lrange $tile_edges 1 end] {
    if {[lindex $upper 0] - [lindex $lower 1] > $spine_high - $spine_low} {
        set spine_low [lindex $lower 1]
        set spine_high [lindex $upper 0]
    }
}
lassign [lindex $tile_boxes 0] x_low y_low x_high y_high
puts $summary "\nfloorplan"
puts $summary [format "die %.2f x %.2f um, %d tiles of %.2f x %.2f um, spine %.2f um high" \
    [microns [$die dx]] [microns [$die dy]] [llength $tile_boxes] \
    [microns [expr {$x_high - $x_low}]] [microns [expr {$y_high - $y_low}]] [microns [expr {$spine_high - $spine_low}]]]

# CELLS
# The top's own cells, counted where they stand: in the spine, or in the
# channels and edge strips, where only buffers and inverters belong. Spares
# are counted apart, so that the cells compare with the planned size.
set counts [dict create spine 0 outside 0 taps 0 spares 0]
set areas [dict create spine 0.0 outside 0.0 taps 0.0 spares 0.0]
set flavours [dict create R 0 L 0 SL 0]
set stray {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
        set where taps
    } elseif {[string match spare_* [$inst getName]]} {
        set where spares
    } else {
        set box [$inst getBBox]
        set middle [expr {([$box yMin] + [$box yMax]) / 2}]
        set where [expr {$middle > $spine_low && $middle < $spine_high ? "spine" : "outside"}]
        if {$where eq "outside" && ![regexp {^(BUF|INV|HB)} [$master getName]]} {
            lappend stray [$inst getName]
        }
        regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour
        dict incr flavours $flavour
    }
    dict incr counts $where
    dict set areas $where [expr {[dict get $areas $where] + $area}]
}
set cells [expr {[dict get $counts spine] + [dict get $counts outside]}]
set spine_area [expr {[microns [$die dx]] * [microns [expr {$spine_high - $spine_low}]]}]
puts $summary "\ncells of the top (tiles and taps aside)"
puts $summary [format "cells %d, cell area %.1f um2" $cells [expr {[dict get $areas spine] + [dict get $areas outside]}]]
puts $summary [format "in the spine %d cells, %.1f um2, %.1f%% of the spine with spares" [dict get $counts spine] \
    [dict get $areas spine] [expr {100 * ([dict get $areas spine] + [dict get $areas spares]) / $spine_area}]]
puts $summary [format "in channels and edge strips %d cells, %.1f um2, %d of them neither buffers nor inverters" \
    [dict get $counts outside] [dict get $areas outside] [llength $stray]]
puts $summary [format "spares %d, %.1f um2 (%.2f%% of the cell area)" [dict get $counts spares] \
    [dict get $areas spares] [expr {100 * [dict get $areas spares] / max([dict get $areas spine] + [dict get $areas outside], 1)}]]
puts $summary [format "taps %d, %.1f um2" [dict get $counts taps] [dict get $areas taps]]
dict for {flavour count} $flavours {
    puts $summary [format "flavour %-2s %6d cells %5.1f%%" $flavour $count [expr {100.0 * $count / max($cells, 1)}]]
}
if {[llength $stray]} {
    puts $summary "outside the spine: [lrange $stray 0 19]"
}
close $summary
puts [read [set channel [open $reports/summary.rpt]]][close $channel]
