set design $::env(DESIGN)
set results $::env(RESULTS)
source $::env(SETTINGS)
set_thread_count $::env(THREADS)

# LIBRARIES
foreach lib $liberty_slow {
    read_liberty $lib
}
set barred [concat $dont_use_cells $dont_use_synthesis]
lappend barred {*}[rvt_logic [lmap cell [get_lib_cells *] { get_name $cell }]]
set_dont_use -quiet $barred

# DESIGN
read_rtl -top $design {*}$::env(RTL_FILES)
set_reset_inputs $reset_port

# Registers keep their names, values and polarity, so that equivalence and the
# sign-off RTL check can pair every flop with its source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# BUILD
synthesize -stages $results/stages
write_netlist $results/synth.v

# REPORTS
report_results
report_checks -path_count 20 -format end
report_checks -path_count 3

set flavour_counts [dict create RVT 0 LVT 0 SLVT 0]
set total 0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    switch -glob -- $master {
        *_ASAP7_75t_R  { dict incr flavour_counts RVT }
        *_ASAP7_75t_L  { dict incr flavour_counts LVT }
        *_ASAP7_75t_SL { dict incr flavour_counts SLVT }
        default { continue }
    }
    incr total
}
set area 0.0
foreach cell [get_cells *] {
    set area [expr {$area + [get_property $cell area]}]
}
puts [format "cells %d area_um2 %.1f" $total $area]
dict for {flavour count} $flavour_counts {
    puts [format "flavour %-4s %6d cells %5.1f%%" $flavour $count [expr {100.0 * $count / max($total, 1)}]]
}
