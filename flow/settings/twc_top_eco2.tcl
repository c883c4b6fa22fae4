source [file join [file dirname [info script]] twc_top.tcl]

# METAL-ONLY FIX
# The fix's new nets take the prefix, and the spares it uses are marked with
# its name in the spare list.
set eco_fix eco2
set eco_new_net_prefix eco2_
