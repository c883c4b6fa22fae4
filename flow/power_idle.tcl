# INPUTS
# The libraries, layout, parasitics and port loads of the sign-off run in RUN,
# read as its power run reads them, so that only the activity differs.
set run $::env(RUN)
set out $::env(OUT)
set clock_ports [expr {[info exists ::env(CLOCK_PORTS)] ? $::env(CLOCK_PORTS) : "clk cfg_clk"}]
set min_annotated [expr {[info exists ::env(MIN_ANNOTATED)] ? $::env(MIN_ANNOTATED) : 0.95}]

namespace eval ::so {}
set script [open $run/power/power.tcl]
while {[gets $script line] >= 0} {
    if {[regexp {^set ::so::(libs|odb|spef|annotate) } $line]} { eval $line }
}
close $script
file mkdir $out

suppress_message STA 1212
foreach lib $::so::libs { read_liberty $lib }
read_db $::so::odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
read_spef $::so::spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $run/power/ports.sdc

source [file join [file dirname [info script]] power_kinds.tcl]

set scene [sta::cmd_scene]
set clock_pins {}
foreach inst $instances {
    if {[dict get $kind [plain $inst]] ne "register"} continue
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] eq "CLK"} { lappend clock_pins $pin }
    }
}

set signal_pins {}
foreach inst $instances {
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {![$pin is_pwr_gnd] && [$pin net] ne "NULL"} { lappend signal_pins $pin }
    }
}

# ACTIVITY
# Each scope of the dump is one copy of the level. The timer reads a dump
# only against a defined clock, so the mode's clocks are made for the read
# and removed before any power is computed, as in the sign-off's power run,
# where a clock would override the dump on every pin of its network.
proc read_activity {scope} {
    if {![info exists ::env(VCD)]} {
        source $::so::annotate
        return
    }
    set mode_sdc [open $::run/power/mode.sdc]
    while {[gets $mode_sdc line] >= 0} {
        if {[string match "create_clock *" $line]} { eval $line }
    }
    close $mode_sdc
    read_vcd -scope $scope $::env(VCD)
    delete_clock [all_clocks]
}

set scopes [expr {[info exists ::env(VCD)] ? $::env(SCOPES) : "signoff"}]
set summary [open $out/summary.part w]
puts $summary [join {scope pins annotated clock_network_w registers_w combinational_w leakage_w macros_w total_w} \t]
set failed 0

foreach scope $scopes {
    set label [regsub -all {[^A-Za-z0-9]+} [lindex [split $scope /] end] _]
    read_activity $scope

    # ANNOTATION
    set left {}
    foreach pin $signal_pins {
        if {[lindex [get_property $pin activity] 2] ni {vcd user}} { lappend left [get_full_name $pin] }
    }
    set annotated [expr {[llength $signal_pins] - [llength $left]}]
    set listing [open $out/unannotated_$label.txt w]
    puts $listing [join $left \n]
    close $listing
    puts [format "ANNOTATED %s %d of %d pins (%.2f%%)" $scope $annotated [llength $signal_pins] \
        [expr {100.0 * $annotated / max(1, [llength $signal_pins])}]]
    foreach name [lrange $left 0 19] { puts "  no activity: $name" }
    if {$annotated < $min_annotated * [llength $signal_pins]} {
        puts "FAIL: $scope annotates fewer than [expr {100 * $min_annotated}]% of the pins"
        set failed 1
        continue
    }

    # POWER
    set power [dict create]
    foreach inst $instances { dict set power [plain $inst] [sta::instance_power $inst $scene] }

    # REGISTER CLOCK PINS
    # Halving a clock pin's rate removes exactly half of its part, as in the
    # power breakdown.
    set rates {}
    foreach pin $clock_pins { lappend rates [get_property $pin activity] }
    foreach pin $clock_pins rate $rates {
        sta::set_power_pin_activity $pin [expr {[lindex $rate 0] / 2.0}] [lindex $rate 1]
    }
    set clock_part [dict create]
    foreach pin $clock_pins {
        set name [plain [$pin instance]]
        set half [lindex [sta::instance_power [$pin instance] $scene] 0]
        dict set clock_part $name [expr {2.0 * ([lindex [dict get $power $name] 0] - $half)}]
    }

    # SPLIT
    set parts [dict create clock 0.0 register 0.0 logic 0.0 leakage 0.0 macro 0.0]
    set table [open $out/instances_$label.tsv w]
    puts $table [join {instance cell kind internal_w switching_w leakage_w clock_pin_w} \t]
    foreach inst $instances {
        set name [plain $inst]
        lassign [dict get $power $name] internal switching leakage
        set pin_part [expr {[dict exists $clock_part $name] ? [dict get $clock_part $name] : 0.0}]
        set cell_kind [dict get $kind $name]
        puts $table [join [list $name [get_property $inst ref_name] $cell_kind $internal $switching $leakage $pin_part] \t]
        switch $cell_kind {
            clock_tree - clock_gate { dict set parts clock [expr {[dict get $parts clock] + $internal + $switching}] }
            register {
                dict set parts clock [expr {[dict get $parts clock] + $pin_part}]
                dict set parts register [expr {[dict get $parts register] + $internal + $switching - $pin_part}]
            }
            logic { dict set parts logic [expr {[dict get $parts logic] + $internal + $switching}] }
            macro {
                dict set parts macro [expr {[dict get $parts macro] + $internal + $switching + $leakage}]
                continue
            }
        }
        dict set parts leakage [expr {[dict get $parts leakage] + $leakage}]
    }
    close $table
    set total [expr {[dict get $parts clock] + [dict get $parts register] + [dict get $parts logic] + [dict get $parts leakage]}]
    puts $summary [join [list $scope [llength $signal_pins] $annotated [dict get $parts clock] [dict get $parts register] \
        [dict get $parts logic] [dict get $parts leakage] [dict get $parts macro] $total] \t]
    flush $summary
    puts [format "POWER %s %.4f mW: clock network %.4f, registers %.4f, combinational %.4f, leakage %.4f (macros %.4f apart)" \
        $scope [expr {$total * 1e3}] [expr {[dict get $parts clock] * 1e3}] [expr {[dict get $parts register] * 1e3}] \
        [expr {[dict get $parts logic] * 1e3}] [expr {[dict get $parts leakage] * 1e3}] [expr {[dict get $parts macro] * 1e3}]]
}
close $summary
if {$failed} { exit 1 }
file rename -force $out/summary.part $out/summary.tsv
