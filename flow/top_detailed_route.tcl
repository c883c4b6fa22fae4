set ::clock_tree_built 1
source flow/open_corners.tcl
unset_case_analysis [get_ports scan_en]
relax_scan_enable

# ROUTE
detailed_route -output_drc $::env(REPORTS)/route_drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -droute_end_iter $router_iterations -or_seed 0 -verbose 1

# REPAIR ON EXTRACTED WIRES
# The SDC is read again on extracted wires, as sign-off does, because the
# port delays take their reference register from the clock arrivals.
extract_parasitics -ext_model_file $extraction_rules
write_spef $::env(OUTPUT).spef
read_spef $::env(OUTPUT).spef
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
relax_scan_enable
source $rc_script
set_wire_rc -clock -layer $clock_wire_layer
puts "routed: setup slack at SS [worst_slack -max -corner slow], hold slack at FF [worst_slack -min -corner fast]"
if {[info exists ::env(HOOKS)]} {
    source $::env(HOOKS)/repair.tcl
    source $::env(HOOKS)/routed_repair.tcl
}

# CHECKS
check_antennas -report_file $::env(REPORTS)/antenna.rpt
drt::check_drc -output_file $::env(REPORTS)/route_check.rpt

# RESULTS
write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
