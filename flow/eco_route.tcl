source $::env(SETTINGS)
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $::env(INPUT)
set block [ord::get_db_block]
set reports $::env(REPORTS)

set fix_nets {}
set channel [open $::env(FIX_NETS)]
gets $channel
while {[gets $channel line] >= 0} {
    lappend fix_nets [lindex [split $line \t] 0]
}
close $channel

# SHAPES OF A NET
# Wire shapes and special boxes are listed alike, as a layer or via name
# with the box, so that a held net can be compared before and after.
proc wire_shapes {net} {
    set shapes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $shapes
    }
    odb::dbWireShapeItr iterator
    odb::dbShape shape
    iterator begin $wire
    while {[iterator next shape]} {
        if {[shape isVia]} {
            set via [expr {[shape getTechVia] ne "NULL" ? [shape getTechVia] : [shape getVia]}]
            set name [$via getName]
        } else {
            set name [[shape getTechLayer] getName]
        }
        lappend shapes [list $name [shape xMin] [shape yMin] [shape xMax] [shape yMax]]
    }
    rename iterator {}
    rename shape {}
    return [lsort $shapes]
}

proc special_shapes {net} {
    set shapes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                set name [$via getName]
            } else {
                set name [[$box getTechLayer] getName]
            }
            lappend shapes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return [lsort $shapes]
}

# HELD NETS
# The router moves wires of other nets and keeps neither fixed wiring nor the
# keep setting, so every net outside the fix becomes a special net whose
# shapes are its routed wiring. Special boxes have no end extension, so each
# box is the wire shape as drawn, and a via box is placed at its origin.
# Clock nets lose their wider spacing rule as special nets, so a new wire may
# pass a clock wire at the normal spacing.
set held_nets [dict create]
set held_shapes 0
set faults {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $fix_nets} {
        continue
    }
    set shapes [wire_shapes $net]
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
        lassign $shape name x0 y0 x1 y1
        set layer [[$block getTech] findLayer $name]
        if {$layer ne "NULL"} {
            odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 NONE
            continue
        }
        set via [[$block getTech] findVia $name]
        if {$via eq "NULL"} {
            set via [$block findVia $name]
        }
        set origin [$via getBBox]
        odb::dbSBox_create $swire $via [expr {$x0 - [$origin xMin]}] [expr {$y0 - [$origin yMin]}] NONE
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    $net setSpecial
    if {[special_shapes $net] ne $shapes} {
        lappend faults [$net getName]
    }
    dict set held_nets [$net getName] $shapes
    incr held_shapes [llength $shapes]
}
if {[llength $faults]} {
    error "[llength $faults] held nets lost shapes as special wires, among them [lrange $faults 0 4]"
}
puts "held nets [dict size $held_nets] with $held_shapes shapes, each the same as its routed wiring"

# ROUTE
# Only the fix's nets are left as ordinary nets, so they are the only ones
# that the routers see as work.
set_routing_layers -signal $min_routing_layer-$eco_top_routing_layer
global_route -allow_congestion -verbose
detailed_route -output_drc $reports/eco_route_drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $eco_top_routing_layer \
    -droute_end_iter $router_iterations -or_seed 0 -verbose 1

# CHECKS
# The held nets must come out of the router as they went in. The antenna
# check reads ordinary wiring, here the fix's nets alone.
dict for {name shapes} $held_nets {
    if {[special_shapes [$block findNet $name]] ne $shapes} {
        lappend faults $name
    }
}
if {[llength $faults]} {
    error "the router changed [llength $faults] held nets, among them [lrange $faults 0 4]"
}
puts "held nets unchanged by the router"

set channel [open $reports/eco_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
set antennas [check_antennas -report_file $reports/eco_antenna.rpt]
set summary [open $reports/eco_route.rpt w]
puts $summary "router violations $violations"
puts $summary "antenna violations on the rerouted nets $antennas"
close $summary
puts "router violations $violations, antenna violations $antennas"

set unrouted {}
foreach name $fix_nets {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        lappend unrouted $name
    }
}

write_def $::env(OUTPUT).def
if {[llength $unrouted]} {
    error "fix nets left without wires: $unrouted"
}
if {$violations || $antennas} {
    error "the fix's nets are routed with $violations violations and $antennas antenna violations"
}
