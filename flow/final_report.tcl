set ::clock_tree_built 1
source flow/open_corners.tcl

set reports $::env(REPORTS)
set mode $::env(MODE)
file mkdir $reports

# PARASITICS
# The SDC is read again after extraction, because the port delays' reference
# register is chosen from the clock arrivals.
extract_parasitics -ext_model_file $extraction_rules
write_spef $reports/${mode}.spef
read_spef $reports/${mode}.spef
read_sdc $::env(SDC_FILE)
source $rc_script

# PATHS
foreach corner $corners {
    report_checks -path_delay max -corner $corner -group_path_count 5 -fields {slew cap input_pins fanout} -digits 1 > $reports/${mode}_${corner}_setup.rpt
    report_checks -path_delay min -corner $corner -group_path_count 5 -fields {slew cap input_pins fanout} -digits 1 > $reports/${mode}_${corner}_hold.rpt
}

# SUMMARY
# A register's clock arrival is taken midway between its early and late
# arrival of the rising edge, as for the port budgets. The slew is the worst
# rising or falling one at any register or gate clock pin.
set summary [open $reports/${mode}.rpt w]
puts $summary "mode $mode, extracted wires, times in ps"
puts $summary [format "%-8s %9s %9s %9s %9s %9s %9s %9s %9s %9s" corner "setup" "setup TNS" "hold" "hold TNS" "clock min" "mean" "max" "skew" "slew"]
set clock_pins [all_registers -clock_pins]
foreach corner $corners {
    set arrivals {}
    set slew 0.0
    foreach pin $clock_pins {
        with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
        if {[regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
            lappend arrivals [expr {($early + $late) / 2}]
        }
        with_output_to_variable text {report_slews -corner $corner -digits 3 $pin}
        foreach {- value} [regexp -all -inline {[0-9.]+:([0-9.]+)} $text] {
            set slew [expr {max($slew, $value)}]
        }
    }
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set latest [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts $summary [format "%-8s %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner] \
        $earliest $mean $latest [expr {$latest - $earliest}] $slew]
}

# AREA AND WIRES
# Utilisation counts cells, the tree, repair buffers, spares and taps over the
# core, and leaves the fillers out. Spares are also given apart, so that the
# cells compare with the planned size.
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $micron ** 2}]
set cell_area 0.0
set cells 0
set spare_area 0.0
set spares 0
set tap_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]]} {
        continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / $micron ** 2}]
    if {[string match spare_* [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
        incr spares
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
    if {[string match TAPCELL* [$master getName]]} {
        set tap_area [expr {$tap_area + $area}]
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
puts $summary [format "cells %d, cell area %.1f um2, core %.1f um2, utilisation %.1f%% with spares" $cells $cell_area $core_area \
    [expr {100 * ($cell_area + $spare_area) / $core_area}]]
puts $summary [format "spares %d, %.1f um2 (%.2f%% of the cell area without taps)" $spares $spare_area \
    [expr {100 * $spare_area / ($cell_area - $tap_area)}]]
puts $summary [format "signal and clock wire %.0f um" [expr {$wire / $micron}]]
close $summary
