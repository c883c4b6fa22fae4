source $::env(SETTINGS)
set corner $::env(CORNER)
set output $::env(OUTPUT)

# LIBRARIES AND DESIGN
# One corner a session, so that no view takes another corner's delays.
set libraries [dict get {SS slow TT typical FF fast} $corner]
foreach lib [set liberty_$libraries] {
    read_liberty $lib
}
read_db $::env(INPUT)

# CONSTRAINTS
# The driving cells are left out, so that the model does not count the
# clock port's driver into every arc.
set source [open $::env(SDC_FILE)]
set lines [split [read $source] \n]
close $source
set model_sdc [file join [file dirname $output] logs [file tail $output].sdc]
set stripped [open $model_sdc w]
puts $stripped [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
close $stripped
set ::clock_tree_built 1
read_sdc $model_sdc
source $rc_script

# PARASITICS
# The sign-off run's extraction, so that the views time the ports as sign-off
# does. Views on the router's own extraction were up to 17 ps off at the
# top's ports.
read_spef $::env(SPEF)
report_parasitic_annotation
report_clock_latency -include_internal_latency -digits 1

# TIMING VIEW
write_timing_model -library_name [file tail $output] -cell_name $::env(DESIGN) $output.lib

# ABSTRACT
if {[info exists ::env(ABSTRACT)]} {
    write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT)
}
