set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] ? $::env(CLOCK_TREE_BUILT) : 1}]
source flow/open_corners.tcl

set corner $::env(CORNERS)
read_spef -corner $corner $::env(SPEF)

# PROPAGATED CLOCKS
# The taps are timed on the built tree, as in the sign-off. The plan stops on
# ideal clocks, whose slacks leave out the skew between launch and capture.
foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
        puts "FAIL: clock [get_name $clock] is ideal, so the tap slacks would not see the built tree"
        exit 1
    }
}

# TAPPED NETS
# The slack at a net's driver is the worst of every path through the net.
set out [open $::env(OUTPUT) w]
puts $out "kind\tname\tpin\tsetup_ps\thold_ps\tarrival_max_ps\tarrival_min_ps"

proc pin_times {pin} {
    set values {}
    foreach property {slack_max slack_min arrival_max_rise arrival_min_rise} {
        set value [get_property $pin $property]
        if {![string is double -strict $value] || abs($value) > 1e6} {
            lappend values -
        } else {
            lappend values [format %.1f $value]
        }
    }
    return $values
}

set taps [open $::env(TAPS)]
gets $taps
while {[gets $taps line] >= 0} {
    lassign [split $line \t] port net driver role
    if {$driver eq "-"} {
        continue
    }
    set pin [get_pins $driver]
    if {![llength $pin]} {
        puts "FAIL: no pin $driver"
        exit 1
    }
    puts $out [join [concat tap $net $driver [pin_times $pin]] \t]
}
close $taps

# MOVED PIN, CLOCK PINS AND SPARE CLOCKS
set moved_flop [file dirname $eco_moved_pin]
foreach pin [get_pins [list $eco_moved_pin $moved_flop/CLK $eco_proxy_flop/CLK]] {
    puts $out [join [concat pin [get_full_name $pin] [get_full_name $pin] [pin_times $pin]] \t]
}
foreach pin [get_pins spare_*_sdf_*/CLK] {
    puts $out [join [concat clock [get_full_name $pin] [get_full_name $pin] [pin_times $pin]] \t]
}
close $out
puts "timing of the tapped nets at $corner written"
