source [file join [file dirname [info script]] twc_top.tcl]

# ECO2 PLAN
# The fix drives the D pin of read_data[4] in place of its old net. The flag's
# clock to QN is estimated from a flop of the same kind in the register core.
set eco_patch_top eco2_fix
set eco_moved_pin {u_reg_core.read_data[4]$_DFFE_PP_/D}
set eco_proxy_flop {u_reg_core.access_wdata[4]$_DFFE_PP_}

# METAL-ONLY FIX
# The fix's new nets take the prefix, and the spares it uses are marked with
# its name in the spare list.
set eco_fix eco2
set eco_new_net_prefix eco2_

# The fix's wires stay on the layers that its plan counts, so that the
# layers above it are held whole.
set eco_top_routing_layer M4
