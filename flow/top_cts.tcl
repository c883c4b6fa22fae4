source flow/open_corners.tcl
unset_case_analysis [get_ports scan_en]
relax_scan_enable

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
# Halves the sinks along each axis of the settings in turn, and puts a buffer
# midway between the two halves' drivers. Sixteen pins in a 4 x 4 array halve
# across, up, across and up: column pairs, row pairs, columns, then the two
# rows of a column. In two rows of eight they halve across three times, so
# every buffer stands in the spine, and the last drives a column's two pins.
set htree_count 0
proc branch {sinks axes} {
    if {[llength $sinks] == 1} {
        return [lindex $sinks 0]
    }
    set axis [lindex $axes 0]
    set sorted [lsort -real -index [expr {$axis eq "x" ? 1 : 2}] $sinks]
    set half [expr {[llength $sorted] / 2}]
    set low [branch [lrange $sorted 0 [expr {$half - 1}]] [lrange $axes 1 end]]
    set high [branch [lrange $sorted $half end] [lrange $axes 1 end]]
    set x [expr {([lindex $low 1] + [lindex $high 1]) / 2}]
    set y [expr {([lindex $low 2] + [lindex $high 2]) / 2}]
    set name "htree_$::htree_count"
    incr ::htree_count
    set inst [place_buffer $::htree_buffer $name $x $y]
    drive $inst ${name}_clk [list [lindex $low 0] [lindex $high 0]]
    return [list [$inst findITerm A] $x $y]
}
if {[llength $htree_axes] != 4} {
    error "htree_axes $htree_axes: sixteen pins need four halvings"
}
lassign [branch $tile_sinks $htree_axes] hub_input hub_x hub_y

# TRUNK
# From a west pin the trunk runs east along the spine's centre line to the
# hub. From a south pin it runs north up its channel to the hub's height, then
# along the spine to the hub. A buffer stands near the pin and one every trunk
# step after it.
lassign [$clock_net getBTerms] clock_bterm
set pin_box [$clock_bterm getBBox]
set previous $clock_net
set step 0
switch $clock_edge {
    west {
        set trunk_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
        set trunk_x $trunk_start
        while {$trunk_x < $hub_x - $trunk_step / 2} {
            set inst [place_buffer $htree_buffer "trunk_$step" $trunk_x $trunk_y]
            [$inst findITerm A] connect $previous
            set previous [drive $inst "trunk_${step}_clk" {}]
            set trunk_x [expr {$trunk_x + $trunk_step}]
            incr step
        }
    }
    south {
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
        set across [expr {$hub_x - $pin_x}]
        set length [expr {$hub_y + abs($across)}]
        set along $trunk_start
        while {$along < $length - $trunk_step / 2} {
            if {$along <= $hub_y} {
                lassign [list $pin_x $along] trunk_x trunk_y
            } else {
                set trunk_x [expr {$pin_x + ($across < 0 ? -1 : 1) * ($along - $hub_y)}]
                set trunk_y $hub_y
            }
            set inst [place_buffer $htree_buffer "trunk_$step" $trunk_x $trunk_y]
            [$inst findITerm A] connect $previous
            set previous [drive $inst "trunk_${step}_clk" {}]
            set along [expr {$along + $trunk_step}]
            incr step
        }
    }
}
$hub_input connect $previous

# SPINE DELAY
# The chain is judged as sign-off times the clock, with the tree built and
# the derates of the SDC, at SS on placed wires.
source flow/spine_balance.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
relax_scan_enable
source $rc_script
set_wire_rc -clock -layer $clock_wire_layer
set tree_delays [view_tree_delays [lsearch -inline $liberty_slow *${tile_cell}_SS.lib]]
set tree_derate [early_to_late $::env(SDC_FILE)]
set spine_pins [spine_register_pins]

lassign [[[lindex $spine_roots 0] getInst] getLocation] root_x root_y
set tap_net $clock_net
set chain {}
set ranges [clock_ranges -placement]
report_ranges "spine delay 0" $ranges
while {[balance_error $ranges] < 0 && [llength $chain] < $delay_chain_limit} {
    set count [expr {[llength $chain] + 1}]
    set inst [place_buffer $delay_buffer "spine_delay_$count" [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}]]
    [$inst findITerm A] connect $tap_net
    set tap_net [drive $inst "spine_delay_${count}_clk" $spine_roots]
    lappend chain $inst
    set before $ranges
    set ranges [clock_ranges -placement]
    report_ranges "spine delay $count" $ranges
}

# The chain now ends one buffer late. Its last buffer takes the master that
# balances best, and so does the one before it with the last left out. The
# closer of the two chains stays.
if {[llength $chain]} {
    set last [lindex $chain end]
    set last_master [tune_last_buffer $last -placement]
    set late_error [balance_error [clock_ranges -placement]]
    puts [format "spine delay %d with %s: %+.1f ps" [llength $chain] $last_master $late_error]
    set previous_net [[$last findITerm A] getNet]
    set last_net [[$last findITerm Y] getNet]
    foreach iterm $spine_roots {
        $iterm connect $previous_net
    }
    odb::dbInst_destroy $last
    odb::dbNet_destroy $last_net
    set tap_net $previous_net
    set chain [lrange $chain 0 end-1]
    set early_error [balance_error $before]
    if {[llength $chain]} {
        set early_master [tune_last_buffer [lindex $chain end] -placement]
        set early_error [balance_error [clock_ranges -placement]]
        puts [format "spine delay %d with %s: %+.1f ps" [llength $chain] $early_master $early_error]
    }
    if {abs($late_error) < abs($early_error)} {
        if {[llength $chain]} {
            [lindex $chain end] swapMaster [$db findMaster $delay_buffer]
        }
        set count [expr {[llength $chain] + 1}]
        set inst [place_buffer $last_master "spine_delay_$count" [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}]]
        [$inst findITerm A] connect $tap_net
        set tap_net [drive $inst "spine_delay_${count}_clk" $spine_roots]
        lappend chain $inst
    }
    set ranges [clock_ranges -placement]
}
report_ranges "spine delay of [llength $chain] buffers" $ranges

# Repair would size or remove buffers that it did not place, so the trunk, the
# H-tree and the chain are kept as built. The spare flops are leaves of the
# trees now, and are kept like the spare gates.
set built {}
foreach inst [$block getInsts] {
    if {[regexp {^(trunk|htree|spine_delay)_} [$inst getName]]} {
        lappend built [$inst getName]
    }
}
set_dont_touch [get_cells $built]
set_dont_touch [get_nets [lmap name $built { string cat $name _clk }]]
set_dont_touch [get_cells spare_*]

# The spine's region admits only its group, so a level whose tree stands in
# the spine puts the tree's buffers there into the group. The legaliser would
# otherwise push each of them to the nearest channel, up to 36 um from its
# place.
if {$clock_buffers_in_spine} {
    set logic [$block findGroup spine_logic]
    set spine_box [lindex [[$block findRegion spine] getBoundaries] 0]
    set joined 0
    foreach name $built {
        set inst [$block findInst $name]
        lassign [$inst getLocation] x y
        if {$y >= [$spine_box yMin] && $y < [$spine_box yMax]} {
            $logic addInst $inst
            incr joined
        }
    }
    puts "clock buffers in the spine's group: $joined of [llength $built]"
}
global_connect
detailed_placement

# CONSTRAINTS AFTER THE TREE
# Port delays count from the registers' mean clock arrival, which the SDC can
# only find once the tree is built, so it is read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
relax_scan_enable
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
