source $::env(SETTINGS)

proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

set design $::env(DESIGN)
set lef $::env(LEF)
set libs $::env(LIBS)
foreach file [concat [list $lef] $libs] {
    if {![file exists $file] || [file size $file] == 0} {
        fail "missing or empty view $file"
    }
}

# ABSTRACT
read_lef $tech_lef
if {[catch {read_lef $lef} message]} {
    fail "$lef does not load: $message"
}
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL" || $master eq ""} {
    fail "$lef holds no macro $design"
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
puts [format "abstract %s: %.3f x %.3f um, %d pins" $design $width $height [llength [$master getMTerms]]]

# Each port must sit on the edge and layer that the floorplan gives its group
# in the settings: north and south on the vertical pin layer, west on the
# horizontal one, and the clock on the edge that the settings name (west
# unless they say otherwise). At the top every scan port lies on the east
# edge, each tile's chains beside its tile row.
proc expected_side {name} {
    set base [regsub {\[.*$} $name {}]
    if {$name eq $::clock_port} {
        return [expr {[info exists ::clock_edge] ? $::clock_edge : "west"}]
    }
    set west [concat $::west_pins_above $::west_pins_below]
    foreach {side patterns} [list north $::north_pins south $::south_pins west $west] {
        foreach pattern $patterns {
            if {[string match $pattern $name] || [string match $pattern $base]} {
                return $side
            }
        }
    }
    if {[info exists ::top_scan_pins] && [string match scan_* $base]} {
        return east
    }
    return none
}

set lef_pins {}
set misplaced 0
set edges {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    lappend lef_pins $name
    dict incr edges [expected_side $name]
    set shapes 0
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            incr shapes
            set layer [[$box getTechLayer] getName]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            set side [expr {$x < 1.0 ? "west" : $x > $width - 1.0 ? "east" : $y < 1.0 ? "south" : $y > $height - 1.0 ? "north" : "inside"}]
            set want [expected_side $name]
            if {$want eq "none"} {
                fail "pin $name is in no pin group of the settings"
            }
            set want_layer [expr {$want in {north south} ? $pin_layer_vertical : $pin_layer_horizontal}]
            if {$side ne $want || $layer ne $want_layer} {
                if {$misplaced < 10} {
                    puts "pin $name on $layer at the $side edge, expected $want_layer at the $want edge"
                }
                incr misplaced
            }
        }
    }
    if {$shapes == 0} {
        fail "pin $name has no shape"
    }
}
if {$misplaced} {
    fail "$misplaced pin shapes off their edge or layer"
}
puts "pins by edge: [join [lmap {edge count} $edges { list $edge $count }] {, }]"

# TIMING VIEWS
foreach lib $libs {
    if {[catch {read_liberty $lib} message]} {
        fail "$lib does not load: $message"
    }
    set library [file rootname [file tail $lib]]
    set cell [get_lib_cells -quiet $library/$design]
    if {![llength $cell]} {
        fail "$lib holds no cell $design"
    }
    set lib_names [lmap pin [get_lib_pins $library/$design/*] { get_name $pin }]
    set lib_pins [lsort [lmap name $lib_names {
        expr {$name ni $lef_pins && [lsearch -glob $lib_names "$name\\\[*"] >= 0 ? [continue] : $name}
    }]]
    if {$lib_pins ne [lsort $lef_pins]} {
        set only_lib [lmap pin $lib_pins { expr {$pin in $lef_pins ? [continue] : $pin} }]
        set only_lef [lmap pin $lef_pins { expr {$pin in $lib_pins ? [continue] : $pin} }]
        fail "$lib and $lef differ: [llength $only_lib] pins only in the Liberty ([lrange $only_lib 0 4]), [llength $only_lef] only in the abstract ([lrange $only_lef 0 4])"
    }

    # Clock pin arcs, counted in the view's text.
    set source [open $lib]
    set text [read $source]
    close $source
    if {![regexp {clock : true} $text]} {
        fail "$lib marks no pin as a clock"
    }
    foreach kind {min_clock_tree_path max_clock_tree_path setup_rising hold_rising rising_edge} {
        set count [regexp -all "timing_type : $kind;" $text]
        if {$count == 0} {
            fail "$lib has no $kind arc"
        }
        puts "$library: $count $kind arcs"
    }
    set related [regexp -all {related_pin : "clk";} $text]
    puts "$library: [llength $lib_pins] pins, $related arcs related to clk"
}
puts "VIEWS PASS"
