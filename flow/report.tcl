source flow/open.tcl
read_sdc $::env(SDC_FILE)
source $rc_script
estimate_parasitics -placement

set reports $::env(REPORTS)
file mkdir $reports

# TIMING
report_checks -path_delay max -group_path_count 5 -fields {slew cap input_pins fanout} -digits 1 > $reports/paths_setup.rpt
report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $reports/ends_setup.rpt
report_checks -path_delay min -group_path_count 20 -format end -digits 1 > $reports/ends_hold.rpt
check_setup -verbose > $reports/check_setup.rpt

set summary [open $reports/summary.rpt w]
set block [ord::get_db_block]
set wns [worst_slack -max]
set tns [total_negative_slack -max]
puts $summary [format "setup WNS %.1f ps, TNS %.1f ps at SS (estimated wires)" [expr {min($wns, 0)}] $tns]
puts $summary [format "worst setup slack %.1f ps, worst hold slack %.1f ps (ideal clocks)" $wns [worst_slack -min]]

# The worst paths, and each register's worst incoming slack. A register is an
# endpoint's instance without its bit index and the synthesis tag.
set ends [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack]
puts $summary "\nworst paths"
puts $summary [format "%-8s  %-50s  %s" slack startpoint endpoint]
foreach end [lrange $ends 0 9] {
    puts $summary [format "%8.1f  %-50s  %s" [get_property $end slack] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}

set registers [dict create]
foreach end $ends {
    set pin [get_property $end endpoint]
    set name [get_full_name $pin]
    set slack [get_property $end slack]
    if {[$pin is_top_level_port]} {
        set bit $name
    } else {
        set bit [get_full_name [$pin instance]]
    }
    regsub {\$_[A-Z0-9_]+_$} $bit {} name
    regsub {\[[0-9]+\]$} $name {} name
    if {![dict exists $registers $name]} {
        dict set registers $name [dict create worst $slack failing {} bits {}]
    }
    dict with registers $name {
        set worst [expr {min($worst, $slack)}]
        if {$slack < 0 && $bit ni $failing} {
            lappend failing $bit
        }
        if {$bit ni $bits} {
            lappend bits $bit
        }
    }
}
set ranked {}
dict for {name figures} $registers {
    lappend ranked [list $name [dict get $figures worst] [llength [dict get $figures failing]] [llength [dict get $figures bits]]]
}
puts $summary "\nregisters by worst incoming slack (of the 2,000 worst endpoints)"
puts $summary [format "%-40s  %8s  %8s  %s" register slack failing bits]
foreach row [lrange [lsort -real -index 1 $ranked] 0 39] {
    lassign $row name worst failing bits
    puts $summary [format "%-40s  %8.1f  %8d  %d" $name $worst $failing $bits]
}

# AREA AND CELLS
set micron [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $micron ** 2}]
set cell_area 0.0
set tap_area 0.0
set spare_area 0.0
set cells 0
set spares 0
set flavours [dict create R 0 L 0 SL 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $micron ** 2}]
    if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
        set tap_area [expr {$tap_area + $area}]
        continue
    }

    # Spares are counted apart, so that the cells compare with the planned size.
    if {[string match spare_* [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
        incr spares
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    incr cells
    regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour
    dict incr flavours $flavour
}
puts $summary "\narea"
puts $summary [format "cells %d, cell area %.1f um2, taps %.1f um2, core %.1f um2" $cells $cell_area $tap_area $core_area]
puts $summary [format "spares %d, %.1f um2 (%.2f%% of the cell area)" $spares $spare_area [expr {100 * $spare_area / $cell_area}]]
puts $summary [format "utilisation %.1f%% (cells, spares and taps over the core)" \
    [expr {100 * ($cell_area + $spare_area + $tap_area) / $core_area}]]
dict for {flavour count} $flavours {
    puts $summary [format "flavour %-2s %6d cells %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
close $summary
