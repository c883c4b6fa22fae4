source flow/open.tcl
source flow/spare_list.tcl
read_sdc $::env(SDC_FILE)
source $rc_script

set block [ord::get_db_block]

# ORDER BY LOCATION
# The flops are cut into one band of rows for each chain, with equal counts.
# Each chain runs east through the upper half of its band and back west
# through the lower half, so it starts and ends near the west pins.
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
set flops [lsort -real -decreasing -index 2 $flops]
set total [llength $flops]

set chains {}
set first 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set last [expr {($chain + 1) * $total / $scan_chains}]
    set band [lrange $flops $first [expr {$last - 1}]]
    set half [expr {[llength $band] / 2}]
    set outward [lsort -real -increasing -index 1 [lrange $band 0 [expr {$half - 1}]]]
    set inward [lsort -real -decreasing -index 1 [lrange $band $half end]]
    set order [lmap flop [concat $outward $inward] { lindex $flop 0 }]

    # A chain must not end on a synchroniser's first stage, whose output
    # would then reach scan_out directly. Such a flop moves one place in.
    set end [lindex $order end]
    if {[string match $synchroniser_first_stage [$end getName]] && [llength $order] > 1} {
        set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
    }
    lappend chains $order
    set first $last
}

# STITCH
proc output_net {block iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

set chain_list [open $::env(CHAIN_FILE) w]
puts $chain_list "chain\tposition\tinstance"
set chain 0
foreach order $chains {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]

    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $previous
    }
    set position 0
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [output_net $block [$inst findITerm QN] "scan_${chain}_$position"]
        puts $chain_list "$chain\t$position\t[string map {\\ {}} [$inst getName]]"
        incr position
    }

    # The RTL ties scan_out low. That driver goes, with any cell that then
    # drives nothing.
    set dangling [list [$scan_out getNet]]
    $scan_out disconnect
    $scan_out connect $previous
    while {[llength $dangling]} {
        set net [lindex $dangling 0]
        set dangling [lrange $dangling 1 end]
        if {$net eq "NULL" || [llength [$net getBTerms]]} {
            continue
        }
        set drivers {}
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            } else {
                lappend drivers [$iterm getInst]
            }
        }
        if {$loads} {
            continue
        }
        foreach inst $drivers {
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] eq "SIGNAL" && [$iterm isInputSignal]} {
                    lappend dangling [$iterm getNet]
                }
            }
            odb::dbInst_destroy $inst
        }
        odb::dbNet_destroy $net
    }
    puts "chain $chain: [llength $order] flops, [llength [lsearch -all -glob [lmap inst $order { $inst getName }] spare_*]] of them spares"
    incr chain
}
close $chain_list

# RESULTS
write_spare_list $block $::env(SPARE_LIST)
write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
write_verilog $::env(OUTPUT).v
