source flow/open.tcl
set reports $::env(REPORTS)
file mkdir $reports
set faults {}

# NAMES THAT MATCH NOTHING
# The timer only warns about these, so every query is wrapped while the SDC is
# read, and an empty answer without -quiet is recorded.
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
    rename $query ::matched_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [::matched_QUERY {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            lappend ::unmatched "QUERY $args"
        }
        return $found
    }]
}
read_sdc $::env(SDC_FILE)
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
    rename $query {}
    rename ::matched_$query $query
}
foreach line $unmatched {
    lappend faults "matches nothing: $line"
}

# UNCONSTRAINED ENDPOINTS AND PORTS
check_setup -verbose > $reports/check_setup.rpt
set channel [open $reports/check_setup.rpt]
set text [string trim [read $channel]]
close $channel
if {$text ne ""} {
    lappend faults "check_setup:\n$text"
}

# SUPPLIES
set block [ord::get_db_block]
set supply_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [$iterm getSigType]
        if {$kind ni {POWER GROUND}} {
            continue
        }
        incr supply_pins
        set net [$iterm getNet]
        set wanted [expr {$kind eq "POWER" ? $power_net : $ground_net}]
        if {$net eq "NULL" || [$net getName] ne $wanted} {
            lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
        }
    }
}
foreach net [list $power_net $ground_net] {
    if {[catch {check_power_grid -net $net -floorplanning -error_file $reports/grid_$net.rpt} message]} {
        lappend faults "grid of $net: $message"
    }
}

# VERDICT
puts "names read from the SDC that match nothing: [llength $unmatched]"
puts "supply pins checked: $supply_pins"
if {[llength $faults]} {
    puts [join [lrange $faults 0 49] \n]
    error "[llength $faults] faults in the flow's checks"
}
puts "flow checks passed"
