source flow/open.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# SWAP
# The scan twin has SE and SI beside the plain flop's pins, so swapMaster
# refuses it. Each flop is made again under its own name and takes over its
# nets, with SE on scan_en. SI stays open until the chains are stitched.
set twins [dict create]
foreach {plain scan} $scan_swap {
    dict set twins $plain [$db findMaster $scan]
}

set swapped 0
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $twins $plain]} {
        continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [dict get $twins $plain] $name]
    foreach {pin net} $connections {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SE] connect $scan_enable
    incr swapped
}
global_connect

# CHECK
# The tiles are blocks with their own chains. Every other flop must now be a
# scan flop.
set plain_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} {
        continue
    }
    if {![string match SDF* [$master getName]] && ![string match ICG* [$master getName]]} {
        lappend plain_flops "[$inst getName] ([$master getName])"
    }
}
puts "scan flops: $swapped"
if {[llength $plain_flops]} {
    error "[llength $plain_flops] flops have no scan twin: [lrange $plain_flops 0 9]"
}

# RESULTS
write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
