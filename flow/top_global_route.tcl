set ::clock_tree_built 1
source flow/open_corners.tcl
unset_case_analysis [get_ports scan_en]
relax_scan_enable
if {[info exists ::env(HOOKS)]} {
    source $::env(HOOKS)/repair.tcl
}

# ROUTE
# The tiles' abstracts block M1 to M5, so every wire across a tile takes M6
# or M7.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -congestion_report_file $::env(REPORTS)/congestion.rpt

# SPINE BALANCE ON ROUTED WIRES
# The chain's last buffer is chosen again on the routed clock wires, with
# estimates that follow the extraction rules.
if {[info exists ::env(HOOKS)]} {
    source $::env(HOOKS)/estimates.tcl
}
source flow/spine_balance.tcl
set db [ord::get_db]
set tree_delays [view_tree_delays [lsearch -inline $liberty_slow *${tile_cell}_SS.lib]]
set tree_derate [early_to_late $::env(SDC_FILE)]
set spine_pins [spine_register_pins]
set chain [lsort -dictionary [lmap inst [[ord::get_db_block] getInsts] {
    expr {[string match spine_delay_* [$inst getName]] ? [$inst getName] : [continue]}
}]]
set ranges [clock_ranges -global_routing]
report_ranges "spine delay of [llength $chain] buffers on routed wires" $ranges
global_route -start_incremental

# Where routed wires move the spine's middle further than the settings allow,
# the chain loses its last buffer, or gains one, before that is tuned. The new
# nets are routed before the chain is judged again.
set block [ord::get_db_block]
set error [balance_error $ranges]
if {[info exists chain_retune_limit] && [llength $chain] > 1 && abs($error) > $chain_retune_limit} {
    set last [$block findInst [lindex $chain end]]
    set last_net [[$last findITerm Y] getNet]
    set loads [lsearch -all -inline -not -exact [$last_net getITerms] [$last findITerm Y]]
    if {$error > 0} {
        set previous_net [[$last findITerm A] getNet]
        $last setDoNotTouch 0
        $last_net setDoNotTouch 0
        $previous_net setDoNotTouch 0
        odb::dbInst_destroy $last
        foreach iterm $loads {
            $iterm connect $previous_net
        }
        odb::dbNet_destroy $last_net
        $previous_net setDoNotTouch 1
        set chain [lrange $chain 0 end-1]
    } else {
        set count [expr {[llength $chain] + 1}]
        set inst [odb::dbInst_create $block [$db findMaster $delay_buffer] "spine_delay_$count"]
        $inst setLocation {*}[$last getLocation]
        $inst setPlacementStatus PLACED
        set net [odb::dbNet_create $block "spine_delay_${count}_clk"]
        $net setSigType CLOCK
        $last_net setDoNotTouch 0
        foreach iterm $loads {
            $iterm connect $net
        }
        [$inst findITerm A] connect $last_net
        $last_net setDoNotTouch 1
        $net setDoNotTouch 1
        [$inst findITerm Y] connect $net
        $inst setDoNotTouch 1
        lappend chain [$inst getName]
        detailed_placement
    }
    global_route -end_incremental
    global_route -start_incremental
    report_ranges "spine delay of [llength $chain] buffers, retuned on routed wires" [clock_ranges -global_routing]
}
if {[llength $chain]} {
    set last [[ord::get_db_block] findInst [lindex $chain end]]
    puts "[lindex $chain end]: [tune_last_buffer $last -global_routing]"
    report_ranges "spine delay tuned on routed wires" [clock_ranges -global_routing]
}

# REPAIR ON ROUTED WIRES
estimate_parasitics -global_routing
puts "before repair: setup slack at SS [worst_slack -max -corner slow], hold slack at FF [worst_slack -min -corner fast]"
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
check_placement -verbose

# RESULTS
estimate_parasitics -global_routing
puts "setup slack at SS [worst_slack -max -corner slow], hold slack at SS [worst_slack -min -corner slow] and FF [worst_slack -min -corner fast]"
report_tns
report_tns -min
report_clock_latency -corner slow -include_internal_latency
write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
write_guides $::env(OUTPUT).guide
