source flow/open.tcl

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# SWAP
# The scan twin has SE and SI beside the flop's own pins, so swapMaster can't
# take it. Each flop is made again under its own name, and its nets are moved
# across. SI stays open until the chains are stitched after global placement.
set twins [dict create]
foreach {plain scan} $scan_swap {
    dict set twins $plain [[ord::get_db] findMaster $scan]
}

set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $twins $master]} {
        continue
    }
    set name [$inst getName]
    set nets [dict create]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [dict get $twins $master] $name]
    dict for {pin net} $nets {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SE] connect $scan_enable
    incr swapped
}
global_connect

# CHECK
set left {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![string match SDF* [$master getName]] && ![string match ICG* [$master getName]]} {
        lappend left "[$inst getName] ([$master getName])"
    }
}
puts "scan flops: $swapped"
if {[llength $left]} {
    error "[llength $left] flops have no scan twin: [lrange $left 0 9]"
}

# RESULTS
write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
