# Makes the first AND2x2 among the cells named PREFIX* an OR2x2. The database,
# or the netlist where OUTPUT ends in .v, is a generated test input for the
# build folder.
source flow/open.tcl

set block [ord::get_db_block]
set candidates {}
foreach inst [$block getInsts] {
    if {[string match "$::env(PREFIX)*" [$inst getName]] && [string match "AND2x2_*" [[$inst getMaster] getName]]} {
        lappend candidates [$inst getName]
    }
}
if {![llength $candidates]} {
    puts "no AND2x2 among the cells named $::env(PREFIX)*"
    exit 1
}

set gate [$block findInst [lindex [lsort $candidates] 0]]
set master [[$gate getMaster] getName]
set dual [[ord::get_db] findMaster [string map {AND2x2 OR2x2} $master]]
$gate swapMaster $dual
puts "swapped [$gate getName]: $master to [$dual getName]"

if {[file extension $::env(OUTPUT)] eq ".v"} {
    write_verilog $::env(OUTPUT)
} else {
    write_db $::env(OUTPUT)
}
