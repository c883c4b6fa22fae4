source flow/open.tcl
read_sdc $::env(SDC_FILE)
source $rc_script

# REPAIR
# scan_en is free here, so that repair builds its buffer tree and times the
# shift paths through SI. The sign-off modes hold it by case analysis.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin

# LEGALISE
detailed_placement
improve_placement
check_placement -verbose

# RESULTS
estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
write_verilog $::env(OUTPUT).v
