# Writes parasitics estimated from placement as SPEF, for trials of the flat
# scripts before the layouts are routed. The SPEF is a generated test input
# and goes into the build folder, never into the repository.
source $::env(SETTINGS)
source scripts/timing_common.tcl

read_level $::env(DESIGN) $::env(LAYOUT_FILE)
source $rc_script
estimate_parasitics -placement -spef_file $::env(OUTPUT)
