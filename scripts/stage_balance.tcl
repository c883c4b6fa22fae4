source $::env(SETTINGS)
source scripts/timing_common.tcl

read_level $::env(DESIGN) $::env(LAYOUT_FILE)
read_parasitics_or_estimate [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
read_mode_sdc $::env(SDC_FILE)

# RANK TABLE
set floor_ps $::env(FLOOR_PS)
set table [open $::env(RANKS)]
gets $table header
if {$header ne "rank\tregister"} {
    fail "$::env(RANKS) does not start with the header rank, register"
}
set prefixes [dict create]
while {[gets $table line] >= 0} {
    if {[string trim $line] eq ""} {
        continue
    }
    lassign [split $line "\t"] rank prefix
    if {![string is integer -strict $rank] || $prefix eq ""} {
        fail "cannot read rank table line '$line'"
    }
    dict lappend prefixes $rank $prefix
}
close $table

# D PINS BY RANK
set pins_of [dict create]
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    dict for {rank list} $prefixes {
        foreach prefix $list {
            if {[string first $prefix $name] == 0} {
                foreach pin [get_pins -of_objects $cell] {
                    if {[get_property $pin lib_pin_name] eq "D"} {
                        dict lappend pins_of $rank $pin
                    }
                }
            }
        }
    }
}

# WORST ARRIVAL PER RANK
# Arrival counts from the clock's arrival at the launching flop, so the tree's
# insertion delay does not count as logic. A clock pin reports the wire's
# arrival even while clocks are ideal, so it is read only once they are
# propagated.
set propagated [get_property [get_clocks clk] is_propagated]
set failed 0
set least_ps ""
puts [format "%-5s %9s %12s %10s  %s" rank registers "arrival ps" "floor ps" "worst endpoint"]
foreach rank [lsort -integer [dict keys $prefixes]] {
    if {![dict exists $pins_of $rank]} {
        puts "FAIL: rank $rank: no register matches [dict get $prefixes $rank]"
        set failed 1
        continue
    }
    set pins [dict get $pins_of $rank]
    set paths [find_timing_paths -to $pins -path_delay max -group_path_count [llength $pins] -endpoint_path_count 1]
    set worst ""
    set worst_ps -1
    foreach path $paths {
        set launch 0.0
        set start [get_property $path startpoint]
        if {$propagated && [get_property $start direction] ne "input"} {
            foreach pin [get_pins -of_objects [get_cells -of_objects $start]] {
                if {[get_property $pin is_clock]} {
                    set launch [get_property $pin arrival_max_rise]
                }
            }
        }
        set arrival [get_property [lindex [get_property $path points] end] arrival]
        set used_ps [expr {[time_ps $arrival] - [time_ps $launch]}]
        if {$used_ps > $worst_ps} {
            set worst_ps $used_ps
            set worst [get_full_name [get_property $path endpoint]]
        }
    }
    if {$worst eq ""} {
        puts "FAIL: rank $rank: no timed path reaches its [llength $pins] registers"
        set failed 1
        continue
    }
    puts [format "%-5s %9d %12.1f %10.1f  %s" $rank [llength $pins] $worst_ps $floor_ps $worst]
    puts [format "FIGURE stage_rank%d_arrival_ps %.1f" $rank $worst_ps]
    if {$least_ps eq "" || $worst_ps < $least_ps} {
        set least_ps $worst_ps
    }
    if {$worst_ps < $floor_ps} {
        puts "FAIL: rank $rank: worst arrival $worst_ps ps is below the floor of $floor_ps ps"
        set failed 1
    }
}

if {$least_ps ne ""} {
    puts [format "FIGURE stage_balance_min_arrival_ps %.1f" $least_ps]
}
puts [expr {$failed ? "FAIL" : "PASS"}]
exit $failed
