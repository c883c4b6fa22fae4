source $::env(SETTINGS)
set corner $::env(CORNER)
set mode $::env(MODE)

# LIBRARIES, DESIGN, WIRES
set libraries [dict get {SS slow TT typical FF fast} $corner]
foreach lib [set liberty_$libraries] {
    read_liberty $lib
}
read_db $::env(INPUT)
read_spef $::env(SPEF)
report_parasitic_annotation
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# PATHS
# Setup is reported at SS and hold at FF, each with the paths from the input
# ports and to the output ports, whose budgets the SDC holds.
if {[info exists ::env(REPORTS)]} {
    set reports $::env(REPORTS)
    set kind [expr {$corner eq "FF" ? "min" : "max"}]
    set name [expr {$kind eq "max" ? "setup" : "hold"}]
    set prefix $reports/${mode}_${corner}_$name
    report_checks -path_delay $kind -group_path_count 10 -format end -digits 1 > $prefix.rpt
    report_checks -path_delay $kind -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $prefix.rpt
    report_checks -path_delay $kind -from [all_inputs] -group_path_count 10 -format end -digits 1 > ${prefix}_inputs.rpt
    report_checks -path_delay $kind -from [all_inputs] -fields {slew cap fanout} -digits 1 >> ${prefix}_inputs.rpt
    report_checks -path_delay $kind -to [all_outputs] -group_path_count 10 -format end -digits 1 > ${prefix}_outputs.rpt
    report_checks -path_delay $kind -to [all_outputs] -fields {slew cap fanout} -digits 1 >> ${prefix}_outputs.rpt
    puts [format "%s %s %s: worst %s slack %.1f ps" $::env(DESIGN) $mode $corner $name [worst_slack -$kind]]
}

# PORTS
# Each port's worst check as a timing view states it, counted from the edge at
# the clock pin: setup and hold at every input and clock-to-output at every
# output, for the port rising and falling. The SDC's driving cell delays the
# clock at its pin, and that delay is taken off, because the parent level
# times its own driver.
proc ps {seconds} {
    return [expr {$seconds * 1e12}]
}

# Reads what the table needs from each port's worst path of each kind and
# edge at once, since the next search frees the path. A path's own target
# clock gives its clock pin's arrival, early for setup and late for hold.
proc find_port_checks {clock_ports} {
    set checks {}
    set arrivals {}
    foreach port [concat [all_inputs] [all_outputs]] {
        set name [get_full_name $port]
        if {[dict exists $clock_ports $name]} {
            continue
        }
        set input [expr {[get_property $port direction] eq "input"}]
        foreach kind {max min} {
            foreach edge {rise fall} {
                set option [expr {$input ? "-${edge}_from" : "-${edge}_to"}]
                set path_end [lindex [find_timing_paths $option $port -path_delay $kind] 0]
                if {$path_end eq ""} {
                    continue
                }
                set path [$path_end path]
                set check [dict create port $port name $name input $input kind $kind edge $edge \
                    bound [$path_end is_path_delay] arrival [ps [$path_end data_arrival_time]]]
                if {$input} {
                    dict set check clock [get_name [$path_end target_clk]]
                    dict set check at_port [ps [[$path start_path] arrival]]
                    dict set check latency [ps [$path_end target_clk_delay]]
                    dict set check margin [ps [$path_end margin]]
                    dict set check far_end [get_full_name [$path pin]]
                } else {
                    dict set check clock [get_name [get_property $path_end startpoint_clock]]
                    dict set check far_end [get_full_name [[$path start_path] pin]]
                }
                set clock_path [$path_end target_clk_path]
                if {$clock_path ni {NULL {}}} {
                    set start [$clock_path start_path]
                    set pin [get_full_name [$start pin]]
                    if {[dict exists $clock_ports $pin]} {
                        dict set arrivals $pin [expr {$kind eq "max" ? "early" : "late"}] [ps [$start arrival]]
                    }
                }
                lappend checks $check
            }
        }
    }
    return [list $checks $arrivals]
}

proc write_port_checks {file checks arrivals} {
    set table [open $file w]
    puts $table [join {port direction clock quantity edge routed_ps clock_slew_ps port_slew_ps load_ff endpoint} \t]
    set bounded 0
    foreach check $checks {
        dict with check {}
        set direction [expr {$input ? "input" : "output"}]

        # A set_max_delay bound is no clock check, so it is listed and not timed.
        if {$bound} {
            puts $table [join [list $name $direction - bound $edge - - - - $far_end] \t]
            incr bounded
            continue
        }
        set clock_port [lindex [get_property [get_clocks $clock] sources] 0]
        set clock_name [get_full_name $clock_port]
        set timing [expr {$input == ($kind eq "max") ? "early" : "late"}]
        if {![dict exists $arrivals $clock_name $timing]} {
            puts "FAIL: no $timing arrival at clock pin $clock_name"
            exit 1
        }
        set at_clock_pin [dict get $arrivals $clock_name $timing]
        set clock_slew [get_property $clock_port [expr {$timing eq "early" ? "slew_min_rise" : "slew_max_rise"}]]

        if {$input} {
            set inside [expr {$latency - $at_clock_pin}]
            if {$kind eq "max"} {
                set quantity setup
                set value [expr {$arrival - $at_port - $inside + $margin}]
            } else {
                set quantity hold
                set value [expr {$inside + $margin - ($arrival - $at_port)}]
            }
            set port_slew [format %.2f [get_property $port slew_${kind}_$edge]]
            set load -
        } else {
            set quantity [expr {$kind eq "max" ? "delay_max" : "delay_min"}]
            set value [expr {$arrival - $at_clock_pin}]
            set port_slew -
            set load [format %.3f [expr {1e15 * ([sta::port_ext_pin_cap $port $kind] + [sta::port_ext_wire_cap $port $kind])}]]
        }
        puts $table [join [list $name $direction $clock $quantity $edge [format %.2f $value] [format %.2f $clock_slew] \
            $port_slew $load $far_end] \t]
    }
    close $table
    return $bounded
}

if {[info exists ::env(PORTS)]} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            dict set clock_ports [get_full_name $source] [get_name $clock]
        }
    }
    lassign [find_port_checks $clock_ports] checks arrivals
    set bounded [write_port_checks $::env(PORTS) $checks $arrivals]
    set pins [lmap {pin times} $arrivals {
        format "%s %.1f to %.1f ps" $pin [dict get $times early] [dict get $times late]
    }]
    puts [format "%s %s %s: %d port checks, %d under a bound, clock pins %s" $::env(DESIGN) $mode $corner \
        [llength $checks] $bounded [join $pins {, }]]
}
