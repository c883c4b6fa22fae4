source flow/open.tcl
source flow/spare_list.tcl
read_sdc $::env(SDC_FILE)
source $rc_script

set block [ord::get_db_block]

# FLOPS BY CLOCK
# The cfg_clk flops make up the last chain alone, so that no chain changes
# clock. The clk flops share the other chains.
set config_flops {}
foreach cell [all_registers -clock $config_clock -cells] {
    lappend config_flops [$block findInst [get_full_name $cell]]
}
set core_flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && $inst ni $config_flops} {
        lappend core_flops $inst
    }
}

proc centre {inst} {
    set box [$inst getBBox]
    list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Orders a group of flops into one chain that runs west through the upper
# half of the group and back east through the lower half, so that both ends
# lie at its east end, nearest the scan pins.
proc chain_order {flops} {
    set placed [lsort -real -decreasing -index 2 [lmap inst $flops { centre $inst }]]
    set half [expr {[llength $placed] / 2}]
    set outward [lsort -real -decreasing -index 1 [lrange $placed 0 [expr {$half - 1}]]]
    set inward [lsort -real -increasing -index 1 [lrange $placed $half end]]
    set order [lmap flop [concat $outward $inward] { lindex $flop 0 }]

    # A chain must not end on a synchroniser's first stage, whose output would
    # then reach scan_out directly, so such a flop moves one place in.
    if {[llength $order] > 1 && [string match $::synchroniser_first_stage [[lindex $order end] getName]]} {
        set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
    }
    return $order
}

# ORDER BY LOCATION
# The clk flops are cut into equal groups from west to east, one a chain.
set core_chains [expr {$config_chain - $first_top_chain}]
set by_x [lmap flop [lsort -real -index 1 [lmap inst $core_flops { centre $inst }]] { lindex $flop 0 }]
set chains [dict create]
for {set group 0} {$group < $core_chains} {incr group} {
    set first [expr {$group * [llength $by_x] / $core_chains}]
    set last [expr {($group + 1) * [llength $by_x] / $core_chains - 1}]
    dict set chains [expr {$first_top_chain + $group}] [chain_order [lrange $by_x $first $last]]
}
dict set chains $config_chain [chain_order $config_flops]

# STITCH
proc port_net {block name} {
    set port [$block findBTerm $name]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

# Removes a net that drives no load any more, with the cells that drove only
# it, so that the tie cells behind the RTL's scan outputs go.
proc remove_dangling {net} {
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL" || [llength [$net getBTerms]]} {
            continue
        }
        set loads 0
        set drivers {}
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
                    lappend pending [$iterm getNet]
                }
            }
            odb::dbInst_destroy $inst
        }
        odb::dbNet_destroy $net
    }
}

set chain_list [open $::env(CHAIN_FILE) w]
puts $chain_list "chain\tposition\tinstance"
dict for {chain order} $chains {
    set previous [port_net $block "scan_in\[$chain\]"]
    set position 0
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "scan_${chain}_$position"]
        }
        set previous [$output getNet]
        puts $chain_list "$chain\t$position\t[string map {\\ {}} [$inst getName]]"
        incr position
    }

    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    remove_dangling $tied
    puts "chain $chain: [llength $order] flops, [llength [lsearch -all -glob [lmap inst $order { $inst getName }] spare_*]] of them spares"
}
close $chain_list

# RESULTS
write_spare_list $block $::env(SPARE_LIST)
write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
write_verilog $::env(OUTPUT).v
