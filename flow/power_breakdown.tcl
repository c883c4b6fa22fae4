# INPUTS
# The run reads the same libraries, layout, parasitics and activity as the
# sign-off run in RUN, so that its sum is the sign-off's power at TT.
set run $::env(RUN)
set out $::env(OUT)
set clock_ports [expr {[info exists ::env(CLOCK_PORTS)] ? $::env(CLOCK_PORTS) : "clk cfg_clk"}]
set idle_ports [expr {[info exists ::env(IDLE_KEEP)] ? $::env(IDLE_KEEP) : "seq_slot* bx_strobe"}]
set idle_zero [expr {[info exists ::env(IDLE_ZERO)] ? $::env(IDLE_ZERO) : "pix_data*"}]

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

# ACTIVITY TABLE
# Only the table is read here; each pass below decides which pins keep it.
set annotation [open $::so::annotate]
while {[gets $annotation line] >= 0} {
    if {[string match "set *" $line]} { eval $line }
}
close $annotation

proc annotate {pins} {
    foreach pin $pins {
        set name [plain $pin]
        if {[info exists ::so::activity($name)]} { sta::set_power_pin_activity $pin {*}$::so::activity($name) }
    }
}

proc annotate_ports {ports} {
    foreach port $ports {
        set name [plain $port]
        if {[info exists ::so::activity($name)]} { sta::set_power_input_port_activity $port {*}$::so::activity($name) }
    }
}

proc leaf_pins {inst} {
    set pins {}
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {![$pin is_pwr_gnd] && [$pin net] ne "NULL"} { lappend pins $pin }
    }
    return $pins
}

source [file join [file dirname [info script]] power_kinds.tcl]

# CONNECTIVITY
# One line for each driver: the cells and ports that its net reaches.
set fanout [open $out/fanout.tsv w]
foreach port [get_ports -quiet *] {
    if {[get_property $port direction] ne "input"} continue
    set net [port_net $port]
    if {$net eq ""} continue
    set loads {}
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] eq "input"} { lappend loads [plain [$pin instance]] }
    }
    puts $fanout "port:[plain $port]\t[join $loads { }]"
}
foreach inst $instances {
    set loads {}
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
        set net [$pin net]
        if {$net eq "NULL"} continue
        foreach load [get_pins -quiet -of_objects $net] {
            if {[get_property $load direction] eq "input"} { lappend loads [plain [$load instance]] }
        }
        foreach load [get_ports -quiet -of_objects $net] { lappend loads "port:[plain $load]" }
    }
    puts $fanout "[plain $inst]\t[join $loads { }]"
}
close $fanout

# WORKLOAD, AS SIGNED OFF
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity \
                               [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
        set name [plain $object]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
set scene [sta::cmd_scene]
set workload [dict create]
foreach inst $instances {
    dict set workload [plain $inst] [sta::instance_power $inst $scene]
}

# REGISTER CLOCK PINS
# Every register of the kit clocks on its pin CLK.
# The clock pin's own internal energy is linear in its toggle rate, and the
# output's energy is weighted by the clock pin's share alone, so halving the
# clock pin's rate removes exactly half of the clock pin's part.
set clock_pins {}
foreach inst $instances {
    if {[dict get $kind [plain $inst]] ne "register"} continue
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] eq "CLK"} { lappend clock_pins $pin }
    }
}
set register_count [llength [lsearch -all [dict values $kind] register]]
if {[llength $clock_pins] != $register_count} {
    error "[llength $clock_pins] clock pins found on $register_count registers"
}

# Reading an activity after a change starts the timer's activity pass again,
# so every rate is read from the table before the first change.
foreach pin $clock_pins {
    lassign $::so::activity([plain $pin]) density duty
    sta::set_power_pin_activity $pin [expr {$density / 2.0}] $duty
}
set clock_part [dict create]
foreach pin $clock_pins {
    set inst [$pin instance]
    set name [plain $inst]
    set half [lindex [sta::instance_power $inst $scene] 0]
    dict set clock_part $name [expr {2.0 * ([lindex [dict get $workload $name] 0] - $half)}]
}
annotate $clock_pins

# PROPAGATED PASSES
# The inputs, the clock network and the macro outputs keep the workload's
# activity, and the timer carries it through the logic and the registers.
# No clock is defined, as in sign-off's power run. A defined clock would give
# every pin of its network the full clock rate, the gated clocks and the
# macro outputs too, whatever their annotation.
# The first pass checks the method against the annotated workload; the second
# is an idle crossing, with no hit words at the pixel inputs.
set kept_pins $clock_pins
foreach inst $instances {
    set name [plain $inst]
    switch [dict get $kind $name] {
        clock_tree - clock_gate { lappend kept_pins {*}[leaf_pins $inst] }
        macro {
            foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] { lappend kept_pins $pin }
        }
    }
}
proc propagate {pins ports} {
    foreach pin [get_pins -hierarchical *] { sta::unset_power_pin_activity $pin }
    annotate $pins
    annotate_ports $ports
}

set passes [dict create]
propagate $kept_pins [get_ports *]
dict set passes propagated [dict create]
foreach inst $instances { dict set passes propagated [plain $inst] [sta::instance_power $inst $scene] }

# IDLE CROSSING
# Every input keeps its level but stops toggling, but for the crossing's own
# timing, which runs with or without hits, and the pixel words, which are 0.
# A tile drives 0 on its outputs when no hit leaves it.
propagate $kept_pins [get_ports *]
set idle_keep [get_ports -quiet $idle_ports]
foreach port [get_ports -quiet *] {
    if {[get_property $port direction] ne "input" || [lsearch $clock_ports [plain $port]] >= 0} continue
    if {[lsearch $idle_keep $port] >= 0} continue
    set name [plain $port]
    if {![info exists ::so::activity($name)]} continue
    set duty [lindex $::so::activity($name) 1]
    if {[string match $idle_zero $name]} { set duty 0 }
    sta::set_power_input_port_activity $port 0 $duty
}
foreach inst $instances {
    if {[dict get $kind [plain $inst]] ne "macro"} continue
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
        sta::set_power_pin_activity $pin 0 0
    }
}
dict set passes idle [dict create]
foreach inst $instances { dict set passes idle [plain $inst] [sta::instance_power $inst $scene] }

# TABLE
set table [open $out/instances.part w]
puts $table [join {instance cell kind internal_w switching_w leakage_w clock_pin_w
    propagated_internal_w propagated_switching_w propagated_leakage_w
    idle_internal_w idle_switching_w idle_leakage_w} \t]
foreach inst $instances {
    set name [plain $inst]
    set row [list $name [get_property $inst ref_name] [dict get $kind $name]]
    lappend row {*}[lrange [dict get $workload $name] 0 2]
    lappend row [expr {[dict exists $clock_part $name] ? [dict get $clock_part $name] : 0.0}]
    lappend row {*}[lrange [dict get $passes propagated $name] 0 2]
    lappend row {*}[lrange [dict get $passes idle $name] 0 2]
    puts $table [join $row \t]
}
close $table
file rename -force $out/instances.part $out/instances.tsv
puts "INSTANCES [llength $instances] REGISTER CLOCK PINS [llength $clock_pins] KEPT PINS [llength $kept_pins]"
