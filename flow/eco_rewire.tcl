source $::env(SETTINGS)
read_db $::env(INPUT)
set block [ord::get_db_block]
set reports $::env(REPORTS)
file mkdir $reports

# RELEASE CELLS
# The final session compares its cells with this list, and takes back the
# placement status and keep setting that a DEF does not carry.
proc cell_record {inst} {
    list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]
}

set release_cells [dict create]
set cell_list [open $reports/release_cells.tsv w]
puts $cell_list "instance\tmaster\tx\ty\torient\tstatus\tkeep"
foreach inst [$block getInsts] {
    dict set release_cells [$inst getName] [cell_record $inst]
    puts $cell_list [join [list [$inst getName] {*}[cell_record $inst] [$inst isDoNotTouch]] \t]
}
close $cell_list

set kept_nets [open $reports/release_kept_nets.txt w]
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        puts $kept_nets [$net getName]
    }
}
close $kept_nets

# CONNECTIONS
# Names may come from the netlist or the DEF, with or without escaped
# brackets.
proc find_object {kind name} {
    set name [string trimleft [string trim $name] \\]
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set object [$::block find$kind $candidate]
        if {$object ne "NULL"} {
            return $object
        }
    }
    return NULL
}

set rows {}
set channel [open $::env(CONNECTIONS)]
set header [gets $channel]
if {$header ne "instance\tpin\tnet"} {
    error "$::env(CONNECTIONS) does not start with the header 'instance pin net'"
}
while {[gets $channel line] >= 0} {
    if {[string trim $line] ne ""} {
        lappend rows [split $line \t]
    }
}
close $channel
if {![llength $rows]} {
    error "$::env(CONNECTIONS) lists no connection"
}

# EDIT
# Each row moves one pin to its net. Spares, tie nets and some clock nets
# carry the keep setting, which forbids a change of connection, so it is
# lifted for the edit and set again after it.
set reasons [dict create]  ;# net name to the ways it changed
set spares_used {}
set new_nets {}
foreach row $rows {
    lassign $row inst_name pin_name net_name
    set inst [find_object Inst $inst_name]
    if {$inst eq "NULL"} {
        error "connection $inst_name/$pin_name: no such instance"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        error "connection $inst_name/$pin_name: no such signal pin"
    }
    set net [find_object Net $net_name]
    if {$net eq "NULL"} {
        if {![string match ${eco_new_net_prefix}* $net_name]} {
            error "connection $inst_name/$pin_name: net $net_name is neither in the release nor named ${eco_new_net_prefix}*"
        }
        set net [odb::dbNet_create $block $net_name]
        lappend new_nets $net_name
        dict lappend reasons $net_name new
    }
    set old [$iterm getNet]
    if {$old eq $net} {
        puts "connection [$inst getName]/$pin_name is already on [$net getName]"
        continue
    }
    if {[string match spare_* [$inst getName]] && [$inst getName] ni $spares_used} {
        lappend spares_used [$inst getName]
    }

    set kept {}
    foreach object [list $inst $net $old] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            lappend kept $object
            $object setDoNotTouch false
        }
    }
    if {$old ne "NULL"} {
        $iterm disconnect
        dict lappend reasons [$old getName] "lost [$inst getName]/$pin_name"
    }
    $iterm connect $net
    dict lappend reasons [$net getName] "gained [$inst getName]/$pin_name"
    foreach object $kept {
        $object setDoNotTouch true
    }
}
puts "connections [llength $rows], spares used [llength $spares_used], new nets [llength $new_nets]"

# NET CHECKS
# Every changed net keeps exactly one driver, a cell output or an input port.
# A net left with a driver alone is reported, since its driver now serves
# nothing.
set faults {}
set fix_nets [open $reports/fix_nets.tsv w]
puts $fix_nets "net\tdrivers\tloads\tchange"
foreach name [lsort -dictionary [dict keys $reasons]] {
    set net [$block findNet $name]
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } else {
            incr loads
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            incr drivers
        } else {
            incr loads
        }
    }
    if {$drivers != 1} {
        lappend faults "$name has $drivers drivers"
    }
    if {!$loads} {
        puts "note: $name now has no load"
    }
    puts $fix_nets [join [list $name $drivers $loads [join [dict get $reasons $name] {, }]] \t]
}
close $fix_nets
if {[llength $faults]} {
    error [join $faults \n]
}

set spare_file [open $reports/spares_used.txt w]
puts $spare_file [join [lsort -dictionary $spares_used] \n]
close $spare_file

set summary [open $reports/eco_rewire.rpt w]
puts $summary "connections [llength $rows]"
puts $summary "spares used [llength $spares_used]: [lsort -dictionary $spares_used]"
puts $summary "new nets [llength $new_nets]: [lsort -dictionary $new_nets]"
close $summary

# WIRES OF THE FIX
# Every net that gained or lost a pin is routed again from nothing.
foreach name [dict keys $reasons] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "nets to route [dict size $reasons]"

# UNCHANGED CELLS
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $release_cells $name] || [dict get $release_cells $name] ne [cell_record $inst]} {
        lappend changed $name
    }
}
if {[llength $changed] || [llength [$block getInsts]] != [dict size $release_cells]} {
    error "cells changed by the edit: [lrange $changed 0 9]"
}
puts "release cells [dict size $release_cells], unchanged"
set summary [open $reports/eco_rewire.rpt a]
puts $summary "release cells [dict size $release_cells], unchanged by the edit"
close $summary

write_def $::env(OUTPUT).def
