# Repair on extracted wires, with the router's own command: it repairs, routes
# the changes, extracts again and takes back a round that made things worse.
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $extraction_rules] \
    -route_args [list -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer]
