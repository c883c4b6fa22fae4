set ::clock_tree_built 1
source flow/open_corners.tcl

# FILL
# Every gap of the rows in the spine, the channels and the edge strips is
# filled, so that wells and implants run on.
filler_placement $filler_cells
global_connect
check_placement -verbose

# RESULTS
write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
write_verilog $::env(OUTPUT).v
