source flow/open.tcl
read_sdc $::env(SDC_FILE)
source $rc_script

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SPINE
# The spine is the widest gap between two rows of tiles.
set edges {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend edges [list [$box yMin] [$box yMax]]
    }
}
set edges [lsort -unique -integer -index 0 $edges]
set spine {}
set widest 0
foreach lower [lrange $edges 0 end-1] upper [lrange $edges 1 end] {
    set gap [expr {[lindex $upper 0] - [lindex $lower 1]}]
    if {$gap > $widest} {
        set widest $gap
        set spine [list [lindex $lower 1] [lindex $upper 0]]
    }
}
set die [$block getDieArea]
puts [format "spine from %.2f to %.2f um" [expr {[lindex $spine 0] / double($dbu)}] [expr {[lindex $spine 1] / double($dbu)}]]

# SPINE REGION
# The top's logic joins a group that is held to the spine. Port buffers,
# repeaters and clock buffers added later join no group, so that they can be
# legalised in the channels and edge strips too.
set region [odb::dbRegion_create $block spine]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [$die xMin] [lindex $spine 0] [$die xMax] [lindex $spine 1]
set logic [odb::dbGroup_create $region spine_logic]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![$inst isFixed]} {
        $logic addInst $inst
    }
}

# PLACE
# Buffers for the long wires to the tiles and ports belong in the channels,
# so the placer leaves the netlist alone here and repair follows in the next
# step.
global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0
detailed_placement

# RESULTS
estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
