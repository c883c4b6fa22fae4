source $::env(SETTINGS)
set corner $::env(CORNER)
set reports $::env(REPORTS)
set mode $::env(MODE)

# LIBRARIES, DESIGN, WIRES
set libraries [dict get {SS slow TT typical FF fast} $corner]
foreach lib [set liberty_$libraries] {
    read_liberty $lib
}
read_db $::env(INPUT)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# PATHS
# Setup is reported at SS and hold at FF, each with the paths from the input
# ports and to the output ports, whose budgets the SDC holds.
set kind [expr {$corner eq "FF" ? "min" : "max"}]
set name [expr {$kind eq "max" ? "setup" : "hold"}]
set prefix $reports/${mode}_${corner}_$name
report_checks -path_delay $kind -group_path_count 10 -format end -digits 1 > $prefix.rpt
report_checks -path_delay $kind -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $prefix.rpt
report_checks -path_delay $kind -from [all_inputs] -group_path_count 10 -format end -digits 1 > ${prefix}_inputs.rpt
report_checks -path_delay $kind -from [all_inputs] -fields {slew cap fanout} -digits 1 >> ${prefix}_inputs.rpt
report_checks -path_delay $kind -to [all_outputs] -group_path_count 10 -format end -digits 1 > ${prefix}_outputs.rpt
report_checks -path_delay $kind -to [all_outputs] -fields {slew cap fanout} -digits 1 >> ${prefix}_outputs.rpt
puts [format "%s %s %s: worst %s slack %.1f ps" $::env(DESIGN) $mode $corner $name [worst_slack -$kind]]
