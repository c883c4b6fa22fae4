source $::env(SETTINGS)
set_thread_count $::env(THREADS)

# LIBRARIES
foreach lib $liberty_slow {
    read_liberty $lib
}

# Only the kinds of a spare group may be used, and the tie cell is left out
# because a fix takes no constant from it.
set spare_kinds {}
foreach {kind master count} $spare_group_cells {
    if {$kind ne "tielo"} {
        lappend spare_kinds $master
    }
}
set barred [lmap cell [get_lib_cells *] {
    set name [get_name $cell]
    if {$name in $spare_kinds} { continue }
    set name
}]
set_dont_use -quiet $barred
set_port_buffer -none

# DESIGN
read_rtl -top $::env(PATCH_TOP) $::env(PATCH_FILE)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# BUILD
synthesize -goal area
write_netlist $::env(RESULTS)/patch.v

# REPORTS
report_results
set counts [dict create]
foreach cell [get_cells *] {
    dict incr counts [get_property $cell ref_name]
}
dict for {master count} $counts {
    puts [format "kind %-24s %3d" $master $count]
}
