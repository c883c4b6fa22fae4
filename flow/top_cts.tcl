source flow/open_corners.tcl
unset_case_analysis [get_ports scan_en]

# ROUTER OPTIONS
set cts_options {}
if {[info exists ::env(HOOKS)]} {
    source $::env(HOOKS)/cts.tcl
    source $::env(HOOKS)/repair.tcl
}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm $clock_port] getNet]

# TILE CLOCK PINS
# The tiles leave the clock net while the tree builder works, so that it
# builds the spine's tree for the top's own registers and gates alone, and
# balances their gated branches. Each tile pin is then reached from a point
# in the channel just west of it.
set tile_sinks {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lassign [$iterm getAvgXY] found x y
        lappend tile_sinks [list $iterm [expr {$x / double($dbu) - $htree_clearance}] [expr {$y / double($dbu)}]]
    }
}
if {[llength $tile_sinks] != 16} {
    error "[llength $tile_sinks] tile clock pins on $clock_port, expected 16"
}
foreach sink $tile_sinks {
    [lindex $sink 0] disconnect
}

# SPINE TREE
estimate_parasitics -placement
unset_dont_use $clock_buffers
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    {*}$cts_options
set_dont_use $clock_buffers
set spine_roots [$clock_net getITerms]

# CLOCK BUFFERS
proc place_buffer {master_name name x y} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master_name] $name]
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc drive {inst net_name loads} {
    set net [odb::dbNet_create $::block $net_name]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    foreach iterm $loads {
        $iterm connect $net
    }
    return $net
}

# H-TREE
# Halves the sinks along one axis, then the other, and puts a buffer midway
# between the two halves' drivers. Sixteen pins in a 4 x 4 array give four
# levels: column pairs, row pairs, columns, then the two rows of a column.
set htree_count 0
proc branch {sinks axis} {
    if {[llength $sinks] == 1} {
        return [lindex $sinks 0]
    }
    set sorted [lsort -real -index [expr {$axis eq "x" ? 1 : 2}] $sinks]
    set half [expr {[llength $sorted] / 2}]
    set across [expr {$axis eq "x" ? "y" : "x"}]
    set low [branch [lrange $sorted 0 [expr {$half - 1}]] $across]
    set high [branch [lrange $sorted $half end] $across]
    set x [expr {([lindex $low 1] + [lindex $high 1]) / 2}]
    set y [expr {([lindex $low 2] + [lindex $high 2]) / 2}]
    set name "htree_$::htree_count"
    incr ::htree_count
    set inst [place_buffer $::htree_buffer $name $x $y]
    drive $inst ${name}_clk [list [lindex $low 0] [lindex $high 0]]
    return [list [$inst findITerm A] $x $y]
}
lassign [branch $tile_sinks x] hub_input hub_x hub_y

# TRUNK
# The trunk runs east along the spine's centre line from the clock pin to the
# hub, with a buffer near the pin and one every trunk step after it.
lassign [$clock_net getBTerms] clock_bterm
set pin_box [$clock_bterm getBBox]
set trunk_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
set trunk_x $trunk_start
set previous $clock_net
set step 0
while {$trunk_x < $hub_x - $trunk_step / 2} {
    set inst [place_buffer $htree_buffer "trunk_$step" $trunk_x $trunk_y]
    [$inst findITerm A] connect $previous
    set previous [drive $inst "trunk_${step}_clk" {}]
    set trunk_x [expr {$trunk_x + $trunk_step}]
    incr step
}
$hub_input connect $previous

# SPINE DELAY
# The spine's own tree starts at the clock pin. Buffers are added ahead of it
# while the spread of arrivals at SS shrinks, with the tiles' registers behind
# their pins by the tree delay of their views. Derates are left out until the
# SDC is read again.
unset_timing_derate
foreach iterm $spine_roots {
    $iterm disconnect
}
estimate_parasitics -placement
with_output_to_variable text {
    report_clock_latency -clock clk -corner slow -include_internal_latency -digits 1
}
regexp {([-0-9.]+)\s+([-0-9.]+) latency} $text -> tile_earliest tile_latest
foreach iterm $spine_roots {
    $iterm connect $clock_net
}

set spine_pins {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![get_property $cell is_macro] && ![string match ICG* [get_property $cell ref_name]]} {
        lappend spine_pins $pin
    }
}

proc clock_spread {} {
    estimate_parasitics -placement
    set arrivals [lmap pin $::spine_pins { get_property $pin arrival_max_rise }]
    set earliest [tcl::mathfunc::min $::tile_earliest {*}$arrivals]
    set latest [tcl::mathfunc::max $::tile_latest {*}$arrivals]
    return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [expr {$latest - $earliest}]]
}

lassign [[[lindex $spine_roots 0] getInst] getLocation] root_x root_y
set tap_net $clock_net
set spread [clock_spread]
puts "tile registers: latency $tile_earliest to $tile_latest ps"
puts [format "spine delay 0: latency %.1f to %.1f ps" {*}$spread]
for {set count 1} {$count <= $delay_chain_limit} {incr count} {
    set inst [place_buffer $delay_buffer "spine_delay_$count" [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}]]
    [$inst findITerm A] connect $tap_net
    set delayed [drive $inst "spine_delay_${count}_clk" $spine_roots]
    set trial [clock_spread]
    puts [format "spine delay $count: latency %.1f to %.1f ps" {*}$trial]
    if {[lindex $trial 2] >= [lindex $spread 2]} {
        foreach iterm $spine_roots {
            $iterm connect $tap_net
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $delayed
        break
    }
    set tap_net $delayed
    set spread $trial
}

# Repair would size or remove buffers that it did not place, so the trunk, the
# H-tree and the chain are kept as built.
set built {}
foreach inst [$block getInsts] {
    if {[regexp {^(trunk|htree|spine_delay)_} [$inst getName]]} {
        lappend built [$inst getName]
    }
}
set_dont_touch [get_cells $built]
set_dont_touch [get_nets [lmap name $built { string cat $name _clk }]]
global_connect
detailed_placement

# CONSTRAINTS AFTER THE TREE
# Port delays count from the registers' mean clock arrival, which the SDC can
# only find once the tree is built, so it is read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
source $rc_script
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
report_clock_latency -corner slow -include_internal_latency
report_clock_latency -corner fast -include_internal_latency

# REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# RESULTS
estimate_parasitics -placement
puts "setup slack at SS [worst_slack -max -corner slow], hold slack at SS [worst_slack -min -corner slow] and FF [worst_slack -min -corner fast]"
report_tns
report_tns -min
write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
