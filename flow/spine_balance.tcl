# SPINE BALANCE
# The top's own registers hang on a tree of their own behind a chain of
# buffers at the clock pin. The chain is sized so that the middle of their
# late arrivals at SS meets the middle of the tiles' registers, which lie
# behind the tile clock pins by the tree delays in the tiles' SS view. The
# clock tree stage builds the chain on placed wires, and global routing tunes
# it again on routed wires.

# The view's clock tree delays against the slew at the tile's clock pin.
proc view_tree_delays {lib_file} {
    set source [open $lib_file]
    set text [read $source]
    close $source
    foreach kind {min max} {
        set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)}]
        if {![regexp $pattern $text -> template values]} {
            error "no ${kind}_clock_tree_path in $lib_file"
        }
        set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{\s*variable_1 : input_net_transition;\s*index_1\("([^"]+)"\)}]
        if {![regexp $pattern $text -> index]} {
            error "no slew index for $template in $lib_file"
        }
        dict set delays $kind [list [split $index ,] [split $values ,]]
    }
    return $delays
}

proc table_value {table slew} {
    lassign $table index values
    set last [expr {[llength $index] - 1}]
    for {set i 1} {$i < $last && [lindex $index $i] < $slew} {incr i} {}
    set x0 [lindex $index [expr {$i - 1}]]
    set x1 [lindex $index $i]
    set y0 [lindex $values [expr {$i - 1}]]
    set y1 [lindex $values $i]
    return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

# The view was written with the SDC's derates, so its min tree delay carries
# the early derate and its max the late one. The min is brought to the late
# derate, because the skew is judged on late arrivals alone.
proc early_to_late {sdc_file} {
    set source [open $sdc_file]
    set text [read $source]
    close $source
    foreach kind {early late} {
        if {![regexp "set_timing_derate -$kind -cell_delay (\[0-9.\]+)" $text -> derate($kind)]} {
            error "no $kind cell derate in $sdc_file"
        }
    }
    return [expr {$derate(late) / $derate(early)}]
}

proc spine_register_pins {} {
    set pins {}
    foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {![get_property $cell is_macro] && ![string match ICG* [get_property $cell ref_name]]} {
            lappend pins $pin
        }
    }
    return $pins
}

# Returns the late arrival ranges at SS of the tiles' and the spine's
# registers, {tile_min tile_max spine_min spine_max}, in ps.
proc clock_ranges {parasitics} {
    estimate_parasitics $parasitics
    set tile_min ""
    set tile_max ""
    foreach pin [get_pins -of_objects [get_cells -filter "is_macro"] -filter "name == clk"] {
        set arrival [get_property $pin arrival_max_rise]
        set slew [get_property $pin slew_max_rise]
        set early [expr {$arrival + $::tree_derate * [table_value [dict get $::tree_delays min] $slew]}]
        set late [expr {$arrival + [table_value [dict get $::tree_delays max] $slew]}]
        if {$tile_min eq "" || $early < $tile_min} { set tile_min $early }
        if {$tile_max eq "" || $late > $tile_max} { set tile_max $late }
    }
    set arrivals [lmap pin $::spine_pins { get_property $pin arrival_max_rise }]
    return [list $tile_min $tile_max [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

proc balance_error {ranges} {
    lassign $ranges tile_min tile_max spine_min spine_max
    return [expr {($spine_min + $spine_max - $tile_min - $tile_max) / 2.0}]
}

proc report_ranges {label ranges} {
    puts [format "%s: tiles %.1f to %.1f ps, spine %.1f to %.1f ps, spine middle %+.1f ps off" \
        $label {*}$ranges [balance_error $ranges]]
}

# Tries every fine master on the chain's last buffer and keeps the one that
# brings the spine's middle closest to the tiles'.
proc tune_last_buffer {inst parasitics} {
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set best_master [[$inst getMaster] getName]
    set best_error [expr {abs([balance_error [clock_ranges $parasitics]])}]
    foreach name $::delay_fine_buffers {
        $inst swapMaster [$::db findMaster $name]
        set error [expr {abs([balance_error [clock_ranges $parasitics]])}]
        puts [format "  %s: %.1f ps off" $name $error]
        if {$error < $best_error} {
            set best_master $name
            set best_error $error
        }
    }
    $inst swapMaster [$::db findMaster $best_master]
    $inst setDoNotTouch $kept
    return $best_master
}
