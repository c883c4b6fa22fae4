source flow/open.tcl
read_sdc $::env(SDC_FILE)
source $rc_script

# PLACE
global_placement -timing_driven -density $place_density

# RESULTS
estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
