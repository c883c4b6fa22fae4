set ::clock_tree_built 1
source flow/open_corners.tcl

set corner $::env(CORNERS)
read_spef -corner $corner $::env(SPEF)

# WORST PATH OF THE CORE CLOCK
# The port budgets are taken against the reference pin named in the SDC copy,
# so both tops can be timed against the same register.
set side [expr {$corner eq "slow" ? "max" : "min"}]
set path [lindex [find_timing_paths -path_delay $side -path_group clk -group_path_count 1] 0]
puts "RESULT $::env(LABEL) $corner $side [format %.2f [get_property $path slack]]\
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]"
report_checks -path_delay $side -path_group clk -group_path_count 1 -fields {slew cap fanout} -digits 4
