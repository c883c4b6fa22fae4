set ::clock_tree_built 1
source flow/open_corners.tcl
unset_case_analysis [get_ports scan_en]
if {[info exists ::env(HOOKS)]} {
    source $::env(HOOKS)/repair.tcl
}

# ROUTE
# The tiles' abstracts block M1 to M5, so every wire across a tile takes M6
# or M7.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -congestion_report_file $::env(REPORTS)/congestion.rpt

# REPAIR ON ROUTED WIRES
estimate_parasitics -global_routing
puts "before repair: setup slack at SS [worst_slack -max -corner slow], hold slack at FF [worst_slack -min -corner fast]"
global_route -start_incremental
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
