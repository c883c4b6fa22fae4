# SPARE LIST
# Each spare's lower-left corner in um, the clock port and scan chain that its
# clock and scan inputs trace back to, and the net on its tied inputs.
set spare_header {group instance cell x_um y_um clock chain tie_net}

proc spare_instances {block} {
    set spares {}
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]]} {
            lappend spares [list [$inst getName] $inst]
        }
    }
    return [lmap spare [lsort -dictionary -index 0 $spares] { lindex $spare 1 }]
}

# Spares are named spare_<group>_<kind>_<k>.
proc spare_group {name} {
    if {![regexp {^spare_(.+)_[a-z]+[0-9]*_[0-9]+$} $name -> group]} {
        error "$name is not a spare's name"
    }
    return $group
}

proc input_iterms {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend found $iterm
        }
    }
    return $found
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# Walks back from a clock pin through buffers, inverters and clock gates to
# the port that feeds it.
proc trace_clock {iterm} {
    set net [$iterm getNet]
    for {set step 0} {$step < 100 && $net ne "NULL"} {incr step} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [[lindex $ports 0] getName]
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            break
        }
        set inputs [input_iterms $driver]
        set clock [$driver findITerm CLK]
        if {$clock ne "NULL" && [$clock isInputSignal]} {
            set net [$clock getNet]
        } elseif {[llength $inputs] == 1} {
            set net [[lindex $inputs 0] getNet]
        } else {
            break
        }
    }
    return -
}

# Walks back from a scan input along the chain, through the flops before it
# and any buffers on the way, to its scan_in port.
proc trace_chain {iterm} {
    set net [$iterm getNet]
    for {set step 0} {$step < 100000 && $net ne "NULL"} {incr step} {
        foreach port [$net getBTerms] {
            if {[regexp {^scan_in\[([0-9]+)\]$} [$port getName] -> chain]} {
                return $chain
            }
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            break
        }
        set scan_input [$driver findITerm SI]
        set inputs [input_iterms $driver]
        if {$scan_input ne "NULL"} {
            set net [$scan_input getNet]
        } elseif {[llength $inputs] == 1} {
            set net [[lindex $inputs 0] getNet]
        } else {
            break
        }
    }
    return -
}

# Returns each spare as a dict of the list's columns.
proc spare_records {block} {
    set micron [expr {double([$block getDbUnitsPerMicron])}]
    set records {}
    foreach inst [spare_instances $block] {
        set master [$inst getMaster]
        set box [$inst getBBox]
        set clock -
        set chain -
        set tie_net -
        foreach iterm [input_iterms $inst] {
            set pin [[$iterm getMTerm] getName]
            if {[$master isSequential] && $pin in {CLK SE SI}} {
                if {$pin eq "CLK"} {
                    set clock [trace_clock $iterm]
                } elseif {$pin eq "SI"} {
                    set chain [trace_chain $iterm]
                }
            } elseif {$tie_net eq "-"} {
                set net [$iterm getNet]
                set tie_net [expr {$net eq "NULL" ? "open" : [$net getName]}]
            }
        }
        lappend records [dict create group [spare_group [$inst getName]] instance [$inst getName] \
            cell [$master getName] x_um [format %.2f [expr {[$box xMin] / $micron}]] \
            y_um [format %.2f [expr {[$box yMin] / $micron}]] clock $clock chain $chain tie_net $tie_net]
    }
    return $records
}

proc write_spare_list {block path} {
    set channel [open $path w]
    puts $channel [join $::spare_header \t]
    foreach record [spare_records $block] {
        puts $channel [join [lmap column $::spare_header { dict get $record $column }] \t]
    }
    close $channel
}

proc read_spare_list {path} {
    set channel [open $path]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    if {[lindex $lines 0] ne [join $::spare_header \t]} {
        error "$path does not start with the spare list's header"
    }
    set records {}
    foreach line [lrange $lines 1 end] {
        set record {}
        foreach column $::spare_header value [split $line \t] {
            dict set record $column $value
        }
        lappend records $record
    }
    return $records
}

# Holds the database's spares to a list written earlier, and returns what
# differs. A spare must keep its cell, place, clock, chain and tie net, every
# tied input must stay on its group's tie net, which nothing else may load,
# and no gate output may have been taken into use.
proc compare_spares {block path} {
    set faults {}
    set listed [dict create]
    foreach record [read_spare_list $path] {
        dict set listed [dict get $record instance] $record
    }
    set found [dict create]
    foreach record [spare_records $block] {
        dict set found [dict get $record instance] $record
    }
    dict for {name record} $listed {
        if {![dict exists $found $name]} {
            lappend faults "$name is gone"
            continue
        }
        foreach column $::spare_header {
            set was [dict get $record $column]
            set now [dict get $found $name $column]
            if {$was ne $now} {
                lappend faults "$name: $column was $was, is $now"
            }
        }
    }
    dict for {name record} $found {
        if {![dict exists $listed $name]} {
            lappend faults "$name is not listed"
        }
    }

    foreach inst [spare_instances $block] {
        set name [$inst getName]
        if {![$inst isDoNotTouch]} {
            lappend faults "$name is not kept"
        }
        if {![$inst isFixed]} {
            lappend faults "$name is [$inst getPlacementStatus], not fixed"
        }
        set sequential [[$inst getMaster] isSequential]
        set gate [expr {!$sequential && [llength [input_iterms $inst]]}]
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $gate && $net ne "NULL"} {
                lappend faults "$name/$pin drives [$net getName]"
            }
            if {![$iterm isInputSignal] || ($sequential && $pin in {CLK SE SI})} {
                continue
            }
            set tie_net [dict get $found $name tie_net]
            if {$net eq "NULL" || [$net getName] ne $tie_net} {
                lappend faults "$name/$pin is not on $tie_net"
            }
        }
    }

    set groups [dict create]
    foreach inst [spare_instances $block] {
        dict lappend groups [spare_group [$inst getName]] [$inst getName]
    }
    dict for {group members} $groups {
        foreach tie_net [lsort -unique [lmap name $members { dict get $found $name tie_net }]] {
            if {$tie_net eq "-"} {
                continue
            }
            set net [$block findNet $tie_net]
            if {$net eq "NULL"} {
                lappend faults "tie net $tie_net is gone"
                continue
            }
            if {![$net isDoNotTouch]} {
                lappend faults "tie net $tie_net is not kept"
            }
            set driver [net_driver $net]
            if {$driver eq "NULL" || [$driver getName] ni $members || [llength [input_iterms $driver]]} {
                lappend faults "tie net $tie_net is not driven by the tie cell of group $group"
            }
            foreach iterm [$net getITerms] {
                set owner [[$iterm getInst] getName]
                if {$owner ni $members} {
                    lappend faults "tie net $tie_net reaches $owner, outside group $group"
                }
            }
        }
    }
    return $faults
}

proc report_spares {block} {
    set micron [expr {double([$block getDbUnitsPerMicron])}]
    set area 0.0
    set groups {}
    foreach inst [spare_instances $block] {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / $micron ** 2}]
        lappend groups [spare_group [$inst getName]]
    }
    puts [format "spares: %d groups, %d cells, %.2f um2" [llength [lsort -unique $groups]] \
        [llength [spare_instances $block]] $area]
}
