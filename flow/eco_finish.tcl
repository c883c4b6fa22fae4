source $::env(SETTINGS)
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $::env(INPUT)
set block [ord::get_db_block]
set reports $::env(REPORTS)

# UNCHANGED CELLS
# A DEF gives FIXED for both FIRM and LOCKED cells, and no keep setting, so
# the release's own status and keep setting are taken back once the cells
# compare equal.
set faults {}
set count 0
set channel [open $reports/release_cells.tsv]
gets $channel
while {[gets $channel line] >= 0} {
    lassign [split $line \t] name master x y orient status keep
    incr count
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend faults "$name is gone"
        continue
    }
    set read_status [expr {$status in {FIRM LOCKED} ? "FIRM" : $status}]
    set found [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    if {$found ne [list $master $x $y $orient $read_status]} {
        lappend faults "$name was $master $x $y $orient $status, is $found"
        continue
    }
    $inst setPlacementStatus $status
    if {$keep} {
        $inst setDoNotTouch true
    }
}
close $channel
if {[llength [$block getInsts]] != $count} {
    lappend faults "[expr {[llength [$block getInsts]] - $count}] cells more than the release"
}
puts "release cells $count, differing [llength $faults]"
if {[llength $faults]} {
    error "cells differ from the release:\n[join [lrange $faults 0 19] \n]"
}

set channel [open $reports/release_kept_nets.txt]
foreach name [split [string trim [read $channel]] \n] {
    [$block findNet $name] setDoNotTouch true
}
close $channel

# FIX NETS
set fix_nets {}
set channel [open $reports/fix_nets.tsv]
gets $channel
while {[gets $channel line] >= 0} {
    lappend fix_nets [lindex [split $line \t] 0]
}
close $channel

# CHECKS
# Antennas on every rerouted net, and the rules in the box around the fix's
# wires with every held wire beside them.
set antenna_nets 0
foreach name $fix_nets {
    if {[check_antennas -net $name]} {
        incr antenna_nets
    }
}
puts "rerouted nets with antenna violations $antenna_nets"
puts "antenna violations in the whole top [check_antennas -report_file $reports/eco_antenna_final.rpt]"

set x0 inf
set y0 inf
set x1 -inf
set y1 -inf
foreach name $fix_nets {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set box [$wire getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
}
set margin [expr {2 * [$block getDbUnitsPerMicron]}]
set area [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
drt::check_drc -output_file $reports/eco_route_check.rpt -box $area
set channel [open $reports/eco_route_check.rpt]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
set area_um [lmap value $area { format %.2f [expr {$value / double([$block getDbUnitsPerMicron])}] }]
puts "rule violations $violations in $area_um um"

# SPARE LIST
source flow/spare_list.tcl
set channel [open $reports/spares_used.txt]
set used [split [string trim [read $channel]] \n]
close $channel

# The release's list with a last column that marks the fix's spares. A used
# spare's tie net is its group's while any of its inputs is still tied, and
# "-" once none is.
set group_ties [dict create]
set records [spare_records $block]
foreach record $records {
    if {[dict get $record tie_net] ni {- open} && [dict get $record instance] ni $used} {
        dict set group_ties [dict get $record group] [dict get $record tie_net]
    }
}
set header [concat $::spare_header fix]
set channel [open $::env(SPARE_FINAL) w]
puts $channel [join $header \t]
foreach record $records {
    set name [dict get $record instance]
    dict set record fix [expr {$name in $used ? $eco_fix : "-"}]
    if {$name in $used} {
        set tie_net -
        if {[dict exists $group_ties [dict get $record group]]} {
            set group_tie [dict get $group_ties [dict get $record group]]
            foreach iterm [input_iterms [$block findInst $name]] {
                if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq $group_tie} {
                    set tie_net $group_tie
                }
            }
        }
        dict set record tie_net $tie_net
    }
    puts $channel [join [lmap column $header { dict get $record $column }] \t]
}
close $channel
puts "spares marked [llength $used] for $eco_fix"

set summary [open $reports/eco_finish.rpt w]
puts $summary "release cells $count, all with the same master, place, orientation and status"
puts $summary "rerouted nets with antenna violations $antenna_nets"
puts $summary "rule violations $violations around the fix ($area_um um)"
puts $summary "spares marked [llength $used] for $eco_fix"
close $summary
if {$violations || $antenna_nets} {
    error "the routed fix breaks the rules"
}

# RESULTS
write_db $::env(OUTPUT).odb
write_verilog $::env(OUTPUT).v
