set ::clock_tree_built 1
source flow/open_corners.tcl

# FILL
# Every gap of the rows is filled, so that wells and implants run on.
filler_placement $filler_cells
global_connect
check_placement -verbose

# SPARE CELLS
# Every spare must stand as it was placed and tied, with no later repair or
# route having moved, sized, removed or used one.
source flow/spare_list.tcl
set faults [compare_spares [ord::get_db_block] $::env(SPARE_LIST)]
if {[llength $faults]} {
    puts [join [lrange $faults 0 49] \n]
    error "[llength $faults] spare cells differ from $::env(SPARE_LIST)"
}
report_spares [ord::get_db_block]
write_spare_list [ord::get_db_block] $::env(SPARE_FINAL)

# RESULTS
write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
write_verilog $::env(OUTPUT).v
