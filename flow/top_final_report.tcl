set ::clock_tree_built 1
source flow/open_corners.tcl

set reports $::env(REPORTS)
set mode $::env(MODE)
file mkdir $reports

# PARASITICS
# Each corner reads the SPEF for itself, and the SDC is read again after it,
# because the port delays' reference register is chosen from the clock
# arrivals.
extract_parasitics -ext_model_file $extraction_rules
write_spef $reports/${mode}.spef
foreach corner $corners {
    read_spef -corner $corner $reports/${mode}.spef
}
read_sdc $::env(SDC_FILE)
source $rc_script

# PATHS
foreach corner $corners {
    report_checks -path_delay max -corner $corner -group_path_count 5 -fields {slew cap input_pins fanout} -digits 1 > $reports/${mode}_${corner}_setup.rpt
    report_checks -path_delay min -corner $corner -group_path_count 5 -fields {slew cap input_pins fanout} -digits 1 > $reports/${mode}_${corner}_hold.rpt
    report_checks -path_delay max -corner $corner -group_path_count 100 -format end -digits 1 > $reports/${mode}_${corner}_setup_ends.rpt
}

# TIMING AND CLOCK
# Arrivals are the late rising edge of clk at each corner. The top's registers
# are counted alone (clock gates and tiles aside) and with the tiles, whose registers
# lie behind their clock pins by the tree delay of their views. The slew is
# the worst at any register, gate or tile clock pin.
proc late_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    regexp {\(clk \^\) r [0-9.]+:([0-9.]+)} $text -> late
    return $late
}

set summary [open $reports/${mode}.rpt w]
puts $summary "mode $mode, extracted wires, times in ps"
puts $summary [format "%-8s %8s %9s %8s %9s %9s %9s %9s %9s %9s %9s %9s" corner setup "setup TNS" hold "hold TNS" \
    "top min" "top max" "pin min" "pin max" "all min" "all max" slew]
set top_pins {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![get_property $cell is_macro] && ![string match ICG* [get_property $cell ref_name]]} {
        lappend top_pins $pin
    }
}
set tile_pins [get_pins -of_objects [get_cells -filter "is_macro"] -filter "name == clk"]
foreach corner $corners {
    set top_arrivals [lmap pin $top_pins { late_arrival $pin $corner }]
    set tile_arrivals [lmap pin $tile_pins { late_arrival $pin $corner }]
    with_output_to_variable text {
        report_clock_latency -clock clk -corner $corner -include_internal_latency -digits 1
    }
    regexp {([-0-9.]+)\s+([-0-9.]+) latency} $text -> all_earliest all_latest
    set slew 0.0
    foreach pin [concat [all_registers -clock_pins] $tile_pins] {
        with_output_to_variable text {report_slews -corner $corner -digits 3 $pin}
        foreach {- value} [regexp -all -inline {[0-9.]+:([0-9.]+)} $text] {
            set slew [expr {max($slew, $value)}]
        }
    }
    puts $summary [format "%-8s %8.1f %9.1f %8.1f %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner] \
        [tcl::mathfunc::min {*}$top_arrivals] [tcl::mathfunc::max {*}$top_arrivals] \
        [tcl::mathfunc::min {*}$tile_arrivals] [tcl::mathfunc::max {*}$tile_arrivals] \
        $all_earliest $all_latest $slew]
}

# AREA AND WIRES
# The spine is the widest gap between two rows of tiles. Utilisation counts
# the top's cells, the tree, repair buffers, spares and taps, and leaves
# fillers out. Spares are also given apart, so that the cells compare with the
# planned size.
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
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
set die [$block getDieArea]
set spine_area [expr {[$die dx] * ([lindex $spine 1] - [lindex $spine 0]) / $micron ** 2}]

set cells 0
set cell_area 0.0
set spine_cell_area 0.0
set spares 0
set spare_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match FILLER* [$master getName]]} {
        continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / $micron ** 2}]
    if {[string match spare_* [$inst getName]]} {
        incr spares
        set spare_area [expr {$spare_area + $area}]
    } else {
        incr cells
        set cell_area [expr {$cell_area + $area}]
    }
    if {[string match TAPCELL* [$master getName]]} {
        set tap_area [expr {$tap_area + $area}]
    }
    set box [$inst getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$middle > [lindex $spine 0] && $middle < [lindex $spine 1]} {
        set spine_cell_area [expr {$spine_cell_area + $area}]
    }
}
set wire 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set route [$net getWire]
    if {$route ne "NULL"} {
        incr wire [$route getLength]
    }
}
puts $summary ""
puts $summary [format "top cells %d with taps, %.1f um2, spine %.1f um2 of cells and spares in %.1f um2, utilisation %.1f%%" \
    $cells $cell_area $spine_cell_area $spine_area [expr {100 * $spine_cell_area / $spine_area}]]
puts $summary [format "spares %d, %.1f um2 (%.2f%% of the cell area without taps)" $spares $spare_area \
    [expr {100 * $spare_area / ($cell_area - $tap_area)}]]
puts $summary [format "signal and clock wire %.0f um" [expr {$wire / $micron}]]
close $summary
