source $::env(SETTINGS)
source scripts/timing_common.tcl

if {[info exists ::env(LAYOUT_FILE)]} {
    read_level $::env(DESIGN) $::env(LAYOUT_FILE)
    read_parasitics_or_estimate [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
} else {
    read_flat $::env(DESIGN) $::env(NETLISTS) $::env(TOP_SPEF) $::env(BLOCK) $::env(BLOCK_SPEF)
}
read_mode_sdc $::env(SDC_FILE)

# OpenSTA passes no edge through a clock gate whose test enable is held at 1,
# as shift mode holds scan_en. The ports named in FREE_PORTS are freed for
# the arrivals, which do not depend on their value.
if {[info exists ::env(FREE_PORTS)]} {
    foreach port $::env(FREE_PORTS) {
        unset_case_analysis [get_ports $port]
    }
}

# ARRIVAL AT EVERY FLOP
# The late arrival of the rising edge at each clock pin, from the clock's
# source pin, with the derates of the constraints.
set clock $::env(CLOCK)
set pins [all_registers -clock $clock -edge_triggered -clock_pins]
if {![llength $pins]} {
    fail "no register is clocked by $clock"
}
set latest ""
set earliest ""
foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        fail "no clock arrival at [get_full_name $pin]"
    }
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
        set latest [list $arrival [get_full_name $pin]]
    }
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
        set earliest [list $arrival [get_full_name $pin]]
    }
}
set insertion_ps [time_ps [lindex $latest 0]]
set skew_ps [expr {$insertion_ps - [time_ps [lindex $earliest 0]]}]

set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
puts "mode $mode, corner $::env(CORNER), clock $clock, [llength $pins] flops"
puts [format "latest   %8.1f ps at %s" $insertion_ps [lindex $latest 1]]
puts [format "earliest %8.1f ps at %s" [time_ps [lindex $earliest 0]] [lindex $earliest 1]]
puts [format "FIGURE clock_insertion_%s_%s_ps %.1f" $mode $::env(CORNER) $insertion_ps]
puts [format "FIGURE clock_skew_%s_%s_ps %.1f" $mode $::env(CORNER) $skew_ps]

set failed 0
if {$insertion_ps > $::env(MAX_INSERTION_PS)} {
    puts "FAIL: insertion delay $insertion_ps ps is over $::env(MAX_INSERTION_PS) ps"
    set failed 1
}
if {$skew_ps > $::env(MAX_SKEW_PS)} {
    puts "FAIL: skew $skew_ps ps is over $::env(MAX_SKEW_PS) ps"
    set failed 1
}
if {[info exists ::env(TRIAL)]} {
    puts "FAIL: trial run, not a result"
    exit 1
}
puts [expr {$failed ? "FAIL" : "PASS"}]
exit $failed
