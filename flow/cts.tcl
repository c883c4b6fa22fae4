source flow/open_corners.tcl
unset_case_analysis [get_ports scan_en]

# ROUTER OPTIONS
set cts_options {}
if {[info exists ::env(HOOKS)]} {
    source $::env(HOOKS)/cts.tcl
    source $::env(HOOKS)/repair.tcl
}

# PORT BUFFERS
# Every input and output gets a buffer of its own, so that no port meets logic
# directly, and the top sees one known load and drive on each pin.
buffer_ports -inputs -outputs
detailed_placement

# CLOCK TREE
# The tree's buffers are RVT, which the logic may not use, so they are freed
# for the tree alone.
estimate_parasitics -placement
unset_dont_use $clock_buffers
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -clk_nets $clock_root_net -sink_clustering_size $clock_cluster_size \
    -sink_clustering_buffer $clock_leaf_buffer \
    -balance_levels -repair_clock_nets {*}$cts_options
set_dont_use $clock_buffers

# The spare flops are leaves of the tree now, so they can be kept like the
# spare gates, and no repair may size or move them.
set_dont_touch [get_cells spare_*]

# CONSTRAINTS AFTER THE TREE
# Port delays count from the registers' mean clock arrival, which the SDC can
# only find once the tree is built, so it is read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
source $rc_script
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
report_clock_latency -corner slow
report_clock_skew -corner slow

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
