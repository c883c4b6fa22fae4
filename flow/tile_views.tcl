source $::env(SETTINGS)
set corner $::env(CORNER)

# LIBRARIES AND DESIGN
# One corner a session, so that no view takes another corner's clock-to-output.
foreach lib $liberty_slow {
    set name [string map [list _SS_ _${corner}_] [file tail $lib]]
    read_liberty [file join [file dirname $lib] $name]
}
read_db $::env(INPUT)

# CONSTRAINTS
# The driving cells are left out, because the timing model would otherwise
# count the clock port's driver into every arc. The tree is built, so the
# model carries the tile's own insertion delay from its clock pin.
set source [open $::env(SDC_FILE)]
set lines [split [read $source] \n]
close $source
set view_sdc $::env(OUTPUT).sdc
set stripped [open $view_sdc w]
puts $stripped [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
close $stripped
set ::clock_tree_built 1
read_sdc $view_sdc
source $rc_script

# PARASITICS
extract_parasitics -ext_model_file $extraction_rules
write_spef $::env(OUTPUT).spef
read_spef $::env(OUTPUT).spef
report_clock_latency

# TIMING VIEW
set library [file rootname [file tail $::env(OUTPUT)]]
write_timing_model -library_name $library -cell_name $::env(DESIGN) $::env(OUTPUT).lib

# ABSTRACT
if {[info exists ::env(ABSTRACT)]} {
    write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT)
}
