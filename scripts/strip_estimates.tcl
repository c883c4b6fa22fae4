set ::clock_tree_built 1
source flow/open_corners.tcl
source flow/spine_balance.tcl
read_spef -corner slow $::env(SPEF)

set output_dir $::env(OUTPUT)
file mkdir $output_dir
set report [open $output_dir/estimates.rpt w]

proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

proc say {args} {
    set line [format {*}$args]
    puts $line
    puts $::report $line
}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    expr {$value / double($::dbu)}
}

proc manhattan {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# THE DERIVATIVE
# The strip slot, the columns of tiles and the spine that the derivative's
# settings ask for. Everything else follows the base's floorplan rules.
set slot_width 590.0
set slot_height 160.0
set strip_columns 8
set strip_spine_height 11.34

# A class closes when its estimate keeps 30 ps, the error we allow the
# estimate itself.
set margin_ps 30.0

# BASE OUTLINE
set tile_master [$db findMaster $tile_cell]
set tile_width [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]
set die [$block getDieArea]
set base_width [microns [$die dx]]
set base_height [microns [$die dy]]

set base_origin [dict create]
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $tile_master} {
        continue
    }
    if {![regexp {^g_tile\[(\d+)\]} [string map {\\ {}} [$inst getName]] -> tile]} {
        fail "cannot number tile [$inst getName]"
    }
    lassign [$inst getLocation] x y
    dict set base_origin $tile [list [microns $x] [microns $y]]
}
if {[dict size $base_origin] != 16} {
    fail "[dict size $base_origin] tiles in the base, expected 16"
}
set base_columns [lsort -real -unique [lmap origin [dict values $base_origin] { lindex $origin 0 }]]
set base_rows [lsort -real -unique [lmap origin [dict values $base_origin] { lindex $origin 1 }]]
set edge_across [lindex $base_columns 0]
set edge_up [lindex $base_rows 0]
set column_pitch [expr {[lindex $base_columns 1] - [lindex $base_columns 0]}]
set base_spine_bottom [expr {[lindex $base_rows 1] + $tile_height}]
set base_spine_top [lindex $base_rows 2]
set base_spine_centre [expr {($base_spine_bottom + $base_spine_top) / 2}]

# Pin offsets inside the tile, in microns from its origin.
proc pin_offset {name} {
    set mterm [$::tile_master findMTerm $name]
    if {$mterm eq "NULL"} {
        fail "the tile has no pin $name"
    }
    set box [[lindex [$mterm getMPins] 0] getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# STRIP OUTLINE
# Tile origins stay on the grid of sites and of the tile's horizontal pin
# tracks up, as in the base, so the spine grows to the next grid line.
set site_height [[[lindex [$db getLibs] 0] findSite $site] getHeight]
set step_up $site_height
foreach mterm [$tile_master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
            set layer [$shape getTechLayer]
            if {[$layer getType] eq "ROUTING" && [$layer getDirection] eq "HORIZONTAL"} {
                set multiple $step_up
                while {$multiple % [$layer getPitch]} {
                    incr multiple $step_up
                }
                set step_up $multiple
            }
        }
    }
}
set tile_height_dbu [$tile_master getHeight]
set spine_dbu [expr {int(ceil(round(($tile_height + $strip_spine_height) * $dbu) / double($step_up))) * $step_up - $tile_height_dbu}]
set strip_spine [microns $spine_dbu]
set strip_width [expr {2 * $edge_across + ($strip_columns - 1) * $column_pitch + $tile_width}]
set strip_height [expr {2 * $edge_up + 2 * $tile_height + $strip_spine}]
set row_bottom(1) $edge_up
set row_bottom(0) [expr {$edge_up + $tile_height + $strip_spine}]
set strip_spine_centre [expr {$edge_up + $tile_height + $strip_spine / 2}]
set strip_centre [expr {$strip_width / 2}]
for {set column 0} {$column < $strip_columns} {incr column} {
    set column_left($column) [expr {$edge_across + $column * $column_pitch}]
}

proc strip_origin {tile} {
    list $::column_left([expr {$tile % $::strip_columns}]) $::row_bottom([expr {$tile / $::strip_columns}])
}

say "OUTLINE"
say "base die %.2f x %.2f um, tile %.2f x %.2f um, channel %.2f um across, edge strips %.2f across and %.2f up, spine %.2f um" \
    $base_width $base_height $tile_width $tile_height [expr {$column_pitch - $tile_width}] $edge_across $edge_up \
    [expr {$base_spine_top - $base_spine_bottom}]
say "strip die %.2f x %.2f um (%.0f um2), spine %.2f um (%.2f asked, grid %.2f um up)" \
    $strip_width $strip_height [expr {$strip_width * $strip_height}] $strip_spine $strip_spine_height [microns $step_up]
say "strip with the base's spine %.2f um high, one grid step more %.2f um" \
    [expr {$strip_height - $strip_spine + $base_spine_top - $base_spine_bottom}] \
    [expr {$strip_height - $strip_spine + $base_spine_top - $base_spine_bottom + [microns $step_up]}]
say "halo room in the slot: %.2f um each side across, %.2f um each side up" \
    [expr {($slot_width - $strip_width) / 2}] [expr {($slot_height - $strip_height) / 2}]
if {$strip_width > $slot_width || $strip_height > $slot_height} {
    fail "the strip is larger than the slot"
}

set own_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE CORE_TIELOW}} {
        set own_area [expr {$own_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
say "top's own cells in the routed base %.1f um2: %.1f%% of the base spine, %.1f%% of the strip spine, %.2f um of spine at %.0f%%" \
    $own_area [expr {100 * $own_area / $base_width / ($base_spine_top - $base_spine_bottom)}] \
    [expr {100 * $own_area / $strip_width / $strip_spine}] [expr {$own_area / $spine_utilisation / $strip_width}] \
    [expr {100 * $spine_utilisation}]

# PINS
# Pixel bits sit above their tile's pin and output bits below it, each tile
# row two tracks on. The clock moves to the south edge at the die's centre.
set track_step [expr {2 * [microns [[[$db getTech] findLayer $pin_layer_vertical] getPitch]]}]
set pin_step 0.384
set west_names {}
foreach pattern [concat $west_pins_above $west_pins_below] {
    lappend west_names {*}[lmap port [get_ports $pattern] { get_full_name $port }]
}
set east_names(0) {}
set east_names(1) {}
for {set tile 0} {$tile < 16} {incr tile} {
    for {set chain 0} {$chain < $tile_chains} {incr chain} {
        set bit [expr {$tile * $tile_chains + $chain}]
        lappend east_names([expr {$tile / $strip_columns}]) "scan_in\[$bit\]" "scan_out\[$bit\]"
    }
}
set north_count [llength [get_ports $north_pins]]
set south_count [expr {[llength [get_ports $south_pins]] + 1}]
set east_count [expr {[llength $east_names(0)] + [llength $east_names(1)] + [llength $top_scan_pins]}]
say "PINS"
say "north %d (pix_data, %d a column), south %d (lb_data, %d a column, and clk at x = %.2f um)" \
    $north_count [expr {$north_count / $strip_columns}] $south_count [expr {($south_count - 1) / $strip_columns}] $strip_centre
say "west %d over %.1f of %.2f um, east %d (%d a tile row over %.1f um, %d beside the spine), %d in all" \
    [llength $west_names] [expr {[llength $west_names] * $pin_step}] $strip_height $east_count [llength $east_names(0)] \
    [expr {[llength $east_names(0)] * $pin_step}] [llength $top_scan_pins] \
    [expr {$north_count + $south_count + [llength $west_names] + $east_count}]
set signal_ports [lmap port [get_ports *] { expr {[get_full_name $port] in [list $power_net $ground_net] ? [continue] : $port} }]
if {$north_count + $south_count + [llength $west_names] + $east_count != [llength $signal_ports]} {
    fail "the edges hold [expr {$north_count + $south_count + [llength $west_names] + $east_count}] pins of [llength $signal_ports]"
}

proc strip_port {name} {
    if {[regexp {^pix_data\[(\d+)\]$} $name -> bit]} {
        set tile [expr {$bit / $::tile_pixel_bits}]
        lassign [strip_origin $tile] x
        set offset [pin_offset "pix_data\[[expr {$bit % $::tile_pixel_bits}]\]"]
        return [list [expr {$x + [lindex $offset 0] + ($tile / $::strip_columns) * $::track_step}] $::strip_height]
    }
    if {[regexp {^lb_data\[(\d+)\]$} $name -> bit]} {
        set tile [expr {$bit / $::tile_output_bits}]
        lassign [strip_origin $tile] x
        set offset [pin_offset "lb_data\[[expr {$bit % $::tile_output_bits}]\]"]
        return [list [expr {$x + [lindex $offset 0] + ($tile / $::strip_columns) * $::track_step}] 0.0]
    }
    foreach row {0 1} {
        set index [lsearch -exact $::east_names($row) $name]
        if {$index >= 0} {
            set centre [expr {$::row_bottom($row) + $::tile_height / 2}]
            return [list $::strip_width [expr {$centre - $::pin_step * [llength $::east_names($row)] / 2 + $index * $::pin_step}]]
        }
    }
    fail "no place in the strip for port $name"
}

# PLACES OF THE TOP'S REGISTERS
# The sequencer's per-tile copies and the reset tree's tile registers sit in
# the spine just west of their tile. The tile bus hub, the calibration loop
# and the register core sit at the die's centre. Everything else keeps its
# distance from the west edge and from the spine's centre line.
proc strip_cell {name base_point} {
    set tile ""
    regexp {^u_reset_tree\.tile_rst_n\[(\d+)\]} $name -> tile
    if {[regexp {^u_sequencer\.seq_slot\[(\d+)\]} $name -> bit]} {
        set tile [expr {$bit / 5}]
    }
    if {$tile ne ""} {
        lassign [strip_origin $tile] x y
        set edge [expr {$tile < $::strip_columns ? $y : $y + $::tile_height}]
        return [list [expr {$x - $::htree_clearance}] $edge]
    }
    if {[regexp {^(u_tile_bus_hub|u_calibration|u_reg_core)\.} $name]} {
        return [list $::strip_centre $::strip_spine_centre]
    }
    lassign $base_point x y
    list $x [expr {$y - $::base_spine_centre + $::strip_spine_centre}]
}

# Base and strip places of a pin of the timing graph, in microns.
proc pin_places {pin} {
    set name [get_full_name $pin]
    if {[$pin is_top_level_port]} {
        set box [[$::block findBTerm $name] getBBox]
        set base [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
        return [list $base [strip_port $name]]
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set base [list [microns $x] [microns $y]]
    if {[regexp {^g_tile\[(\d+)\]\.u_tile/(.+)$} $name -> tile pin_name]} {
        lassign [strip_origin $tile] x y
        lassign [pin_offset $pin_name] dx dy
        return [list $base [list [expr {$x + $dx}] [expr {$y + $dy}]]]
    }
    list $base [strip_cell [get_full_name [$pin instance]] $base]
}

# TILE BUDGETS
# The tile's port budgets, read from its constraints: each port group and the
# delay that the tile leaves outside it.
set budget_file [open constraints/twc_tile.func.sdc]
set budget_text [read $budget_file]
close $budget_file
set groups [dict create]
foreach {- group patterns} [regexp -all -inline {set (\w+) \[get_ports \{?([^\]\}]+)\}?\]} $budget_text] {
    dict set groups $group $patterns
}
set budgets {}
foreach {- delay group} [regexp -all -inline {set_(?:input|output)_delay \{\*\}\$outside -max (\d+) \$(\w+)} $budget_text] {
    lappend budgets [dict get $groups $group] $delay
}
proc tile_budget {pin_name} {
    regsub {\[\d+\]$} $pin_name {} port
    foreach {patterns delay} $::budgets {
        foreach pattern $patterns {
            if {[string match $pattern $port]} {
                return $delay
            }
        }
    }
    fail "no budget for tile port $pin_name"
}

# The tile's mean register clock arrival, from the top's clock at its pin and
# the middle of the view's tree delays. A budget counts from the late arrival
# for the data that comes in and from the early one for the edge that captures
# what goes out, as the tile's own timing takes its reference register.
set tree_delays [view_tree_delays [lsearch -inline $liberty_slow *${tile_cell}_SS.lib]]
set tree_derate [early_to_late $::env(SDC_FILE)]
proc tile_mean_arrival {tile kind} {
    set pin [get_pins "g_tile\[$tile\].u_tile/clk"]
    set slew [get_property $pin slew_max_rise]
    set early [table_value [dict get $::tree_delays min] $slew]
    set late [table_value [dict get $::tree_delays max] $slew]
    if {$kind eq "late"} {
        return [expr {[get_property $pin arrival_max_rise] + ($::tree_derate * $early + $late) / 2}]
    }
    expr {[get_property $pin arrival_min_rise] + ($early + $late / $::tree_derate) / 2}
}

# PLACES IN THE BASE
# Median place of each unit's cells, against the die's centre.
say "UNITS IN THE BASE (median of their cells, die centre x = %.1f um)" [expr {$base_width / 2}]
set unit_places [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(u_\w+)\.} [$inst getName] -> unit]} {
        lassign [$inst getLocation] x y
        dict lappend unit_places $unit [list [microns $x] [microns $y]]
    }
}
foreach unit [lsort [dict keys $unit_places]] {
    set places [dict get $unit_places $unit]
    set middle [expr {[llength $places] / 2}]
    say "%-16s %5d cells, x %.1f um, y %.1f um" $unit [llength $places] \
        [lindex [lsort -real [lmap place $places { lindex $place 0 }]] $middle] \
        [lindex [lsort -real [lmap place $places { lindex $place 1 }]] $middle]
}

# PATH CLASSES
# Each class is timed tile by tile, worst path first, at SS on the sign-off
# parasitics. Wires and repeaters make up the part that grows with distance.
proc tile_pins {tile patterns} {
    get_pins [lmap pattern $patterns { string cat "g_tile\[$tile\].u_tile/" $pattern }]
}

proc class_query {class tile} {
    switch $class {
        reset_centre {
            return [list -from [get_cells u_reset_tree.centre_rst_n*] -to [get_cells "u_reset_tree.tile_rst_n\[$tile\]*"]]
        }
        reset_tile {
            return [list -from [get_cells "u_reset_tree.tile_rst_n\[$tile\]*"] -to [tile_pins $tile rst_n]]
        }
        slot_copy {
            set copies [lmap bit [list 0 1 2 3 4] { string cat "u_sequencer.seq_slot\[" [expr {5 * $tile + $bit}] "\]*" }]
            return [list -from [get_cells {u_sequencer.slot_count* u_sequencer.aligned*}] -to [get_cells $copies]]
        }
        slot_tile {
            return [list -to [tile_pins $tile seq_slot*]]
        }
        select {
            return [list -to [tile_pins $tile csr_sel]]
        }
        bus {
            return [list -to [tile_pins $tile {csr_we csr_addr* csr_wdata*}]]
        }
        calibration_select {
            return [list -to [tile_pins $tile {cal_select cal_pixel*}]]
        }
        read_or {
            return [list -through [tile_pins $tile csr_rdata*]]
        }
        tap_or {
            return [list -through [tile_pins $tile {cal_valid cal_bin* cal_time*}]]
        }
        scan_out {
            return [list -through [tile_pins $tile scan_out*] -to [get_ports scan_out*]]
        }
        scan_in {
            set ports [lmap chain {0 1 2 3} { string cat "scan_in\[" [expr {$::tile_chains * $tile + $chain}] "\]" }]
            return [list -from [get_ports $ports] -to [tile_pins $tile scan_in*]]
        }
        pixel {
            return [list -from [get_ports pix_data*] -to [tile_pins $tile pix_data*]]
        }
        output {
            return [list -through [tile_pins $tile lb_data*] -to [get_ports lb_data*]]
        }
    }
}

set classes {
    reset_centre        a "reset tree, centre register to tile registers"
    reset_tile          a "reset tree, tile registers to tile pins"
    slot_copy           a "sequencer, counter to per-tile copies"
    slot_tile           a "sequencer, copies to tile pins"
    select              b "tile bus, csr_sel into the tiles"
    bus                 b "tile bus, csr_we, csr_addr and csr_wdata into the tiles"
    calibration_select  b "cal_select and cal_pixel into the tiles"
    read_or             c "sixteen-way OR of csr_rdata into the hub"
    tap_or              c "sixteen-way OR of the tap words into the calibration loop"
    scan_out            d "scan_out of the tiles to the east pins"
    scan_in             d "scan_in from the east pins to the tiles"
    pixel               e "pix_data pins into the tiles"
    output              e "tiles to the lb_data pins"
}

set repeater_pattern {^(BUF|INV|HB)}
set paths [dict create]
foreach {class letter title} $classes {
    for {set tile 0} {$tile < 16} {incr tile} {
        set worst ""
        foreach path_end [find_timing_paths -path_delay max {*}[class_query $class $tile] -group_path_count 1 -endpoint_path_count 1] {
            if {$worst eq "" || [$path_end slack] < [$worst slack]} {
                set worst $path_end
            }
        }
        if {$worst eq ""} {
            fail "no path of class $class for tile $tile"
        }
        set points [$worst points]
        set first [lindex $points 0]
        set last [lindex $points end]
        set repeated 0.0
        for {set i 1} {$i < [llength $points]} {incr i} {
            set pin [[lindex $points $i] pin]
            set step [expr {([[lindex $points $i] arrival] - [[lindex $points $i-1] arrival]) * 1e12}]
            if {![$pin is_driver] || [regexp $repeater_pattern [get_property [$pin instance] ref_name]]} {
                set repeated [expr {$repeated + $step}]
            }
        }
        lassign [pin_places [$first pin]] start_base start_strip
        lassign [pin_places [$last pin]] end_base end_strip
        set arrival_first [expr {[$first arrival] * 1e12}]
        set arrival_last [expr {[$last arrival] * 1e12}]
        set slack [expr {[$worst slack] * 1e12}]
        set record [dict create \
            start [get_full_name [$first pin]] end [get_full_name [$last pin]] \
            leaves $arrival_first required [expr {$arrival_last + $slack}] \
            delay [expr {$arrival_last - $arrival_first}] slack $slack repeated $repeated \
            distance [manhattan $start_base $end_base] strip_distance [manhattan $start_strip $end_strip]]

        # Time that the path spends outside the tile, against the tile's budget.
        set tile_pin [expr {[string match g_tile* [get_full_name [$first pin]]] ? [$first pin] : [$last pin]}]
        if {[string match g_tile* [get_full_name $tile_pin]]} {
            set pin_name [get_property $tile_pin lib_pin_name]
            if {$tile_pin eq [$last pin]} {
                set used [expr {$arrival_last - [tile_mean_arrival $tile late]}]
            } else {
                set mean [tile_mean_arrival $tile early]
                set uncertainty [expr {([$worst target_clk_arrival] + [$worst crpr] - [$worst margin] - [$worst data_required_time]) * 1e12}]
                set used [expr {[get_property [get_clocks clk] period] + $mean - $uncertainty - ($arrival_first + $slack)}]
            }
            dict set record budget [tile_budget $pin_name]
            dict set record used $used
        }
        dict set paths $class $tile $record
    }
}

# ESTIMATES IN THE STRIP
# Each class keeps the base's repeaters, so each um of distance costs what it
# cost across the class's sixteen paths in the base: the slope of a straight
# line fitted to their delays. A path's delay grows by that slope times its
# change of distance, and the rest of the path stays as it is. A broadcast net
# spends much of its delay on fan-out, so the share of wires and repeaters
# per um of the longer paths (50 um and more) is shown beside the slope as a
# pessimistic bound.
set table [open $output_dir/paths.tsv w]
puts $table [join {class tile start end leaves_ps required_ps delay_ps slack_ps distance_um repeated_ps strip_distance_um
    strip_delay_ps strip_slack_ps strip_slack_share_ps budget_ps used_ps strip_used_ps} \t]
say "LONG PATHS (SS, base's repeaters, margin %.0f ps)" $margin_ps
say "%-19s %-4s %7s %7s %6s %6s %6s | %-4s %6s %7s %7s %7s %6s" class tile delay slack um share slope tile um delay slack bound need
foreach {class letter title} $classes {
    set records [dict get $paths $class]
    set count [dict size $records]
    set mean_distance 0.0
    set mean_delay 0.0
    set repeated 0.0
    set long 0.0
    dict for {tile record} $records {
        set mean_distance [expr {$mean_distance + [dict get $record distance] / $count}]
        set mean_delay [expr {$mean_delay + [dict get $record delay] / $count}]
        if {[dict get $record distance] >= 50} {
            set repeated [expr {$repeated + [dict get $record repeated]}]
            set long [expr {$long + [dict get $record distance]}]
        }
    }
    set covariance 0.0
    set variance 0.0
    dict for {tile record} $records {
        set offset [expr {[dict get $record distance] - $mean_distance}]
        set covariance [expr {$covariance + $offset * ([dict get $record delay] - $mean_delay)}]
        set variance [expr {$variance + $offset * $offset}]
    }
    set slope [expr {$covariance / $variance}]
    set share [expr {$long > 0 ? $repeated / $long : $slope}]
    if {$slope <= 0} {
        fail "class $class: delay does not grow with distance in the base (slope $slope ps/um)"
    }

    set base_worst ""
    set strip_worst ""
    dict for {tile record} $records {
        set change [expr {[dict get $record strip_distance] - [dict get $record distance]}]
        dict set record strip_delay [expr {[dict get $record delay] + $slope * $change}]
        dict set record strip_slack [expr {[dict get $record slack] - $slope * $change}]
        dict set record strip_slack_share [expr {[dict get $record slack] - $share * $change}]
        if {[dict exists $record used]} {
            dict set record strip_used [expr {[dict get $record used] + $slope * $change}]
        }
        dict set paths $class $tile $record
        if {$base_worst eq "" || [dict get $record slack] < [dict get $paths $class $base_worst slack]} {
            set base_worst $tile
        }
        if {$strip_worst eq "" || [dict get $record strip_slack] < [dict get $paths $class $strip_worst strip_slack]} {
            set strip_worst $tile
        }
        set row [list $class $tile]
        foreach key {start end leaves required delay slack distance repeated strip_distance strip_delay strip_slack
                strip_slack_share budget used strip_used} {
            set value [expr {[dict exists $record $key] ? [dict get $record $key] : "-"}]
            lappend row [expr {[string is double -strict $value] ? [format %.1f $value] : $value}]
        }
        puts $table [join $row \t]
    }
    set base_record [dict get $paths $class $base_worst]
    set strip_record [dict get $paths $class $strip_worst]
    set bound [tcl::mathfunc::min {*}[lmap {tile record} [dict get $paths $class] { dict get $record strip_slack_share }]]

    # The cost per um at which the strip's worst path would keep the margin.
    set needed [expr {([dict get $strip_record slack] + $slope * [dict get $strip_record distance] - $margin_ps) \
        / [dict get $strip_record strip_distance]}]
    say "%-19s %-4s %7.1f %7.1f %6.1f %6.3f %6.3f | %-4s %6.1f %7.1f %7.1f %7.1f %6.3f%s" $class $base_worst \
        [dict get $base_record delay] [dict get $base_record slack] [dict get $base_record distance] \
        [expr {[dict get $base_record repeated] / [dict get $base_record distance]}] $slope \
        $strip_worst [dict get $strip_record strip_distance] [dict get $strip_record strip_delay] \
        [dict get $strip_record strip_slack] $bound $needed [expr {[dict get $strip_record strip_slack] < $margin_ps ? "  short" : ""}]
    say "    %s) %s" $letter $title
    foreach {label record} [list base $base_record strip $strip_record] {
        say "    %-5s %s -> %s, leaves at %.1f ps, required by %.1f ps" $label [dict get $record start] [dict get $record end] \
            [dict get $record leaves] [dict get $record required]
    }
}
close $table

say "TILE BUDGETS (time outside the tile from its mean clock arrival, worst tile)"
say "%-19s %7s %-5s %8s %-5s %8s" class budget tile base tile strip
foreach {class letter title} $classes {
    set base_worst ""
    set strip_worst ""
    dict for {tile record} [dict get $paths $class] {
        if {![dict exists $record used]} {
            continue
        }
        if {$base_worst eq "" || [dict get $record used] > [dict get $paths $class $base_worst used]} {
            set base_worst $tile
        }
        if {$strip_worst eq "" || [dict get $record strip_used] > [dict get $paths $class $strip_worst strip_used]} {
            set strip_worst $tile
        }
    }
    if {$base_worst eq ""} {
        continue
    }
    set budget [dict get $paths $class $strip_worst budget]
    set strip_used [dict get $paths $class $strip_worst strip_used]
    say "%-19s %7d %-5s %8.1f %-5s %8.1f%s" $class $budget $base_worst [dict get $paths $class $base_worst used] \
        $strip_worst $strip_used [expr {$strip_used > $budget ? "  over" : ""}]
}

# BASE CLOCK TREE
# Arrivals at SS on the sign-off parasitics, level by level from the pin.
proc arrival {pin_name} {
    get_property [get_pins $pin_name] arrival_max_rise
}

proc iterm_place {iterm} {
    lassign [$iterm getAvgXY] found x y
    list [microns $x] [microns $y]
}

set clock_bterm [$block findBTerm $clock_port]
set clock_net [$clock_bterm getNet]
set base_clock_loads [$clock_net getITerms]
set level_buffers [lmap iterm $base_clock_loads { expr {[string match trunk_* [[$iterm getInst] getName]] ? [$iterm getInst] : [continue]} }]
if {![llength $level_buffers]} {
    fail "no trunk buffer on $clock_port"
}
say "CLOCK (SS)"
proc latest_input {names} {
    tcl::mathfunc::max {*}[lmap name $names { arrival $name/A }]
}

set level 0
set level_names {}
set trunk_rate ""
while {[llength $level_buffers]} {
    set next {}
    set cell_delay 0.0
    set arm 0.0
    set arm_delay 0.0
    foreach inst $level_buffers {
        set name [$inst getName]
        set output [$inst findITerm Y]
        set delay [expr {[arrival $name/Y] - [arrival $name/A]}]
        set cell_delay [expr {max($cell_delay, $delay)}]
        foreach load [[$output getNet] getITerms] {
            if {$load eq $output} {
                continue
            }
            set load_name "[[$load getInst] getName]/[[$load getMTerm] getName]"
            set length [manhattan [iterm_place $output] [iterm_place $load]]
            set wire [expr {[arrival [string map {\\ {}} $load_name]] - [arrival $name/Y]}]
            set arm [expr {max($arm, $length)}]
            set arm_delay [expr {max($arm_delay, $wire)}]
            if {[[[$load getInst] getMaster] isBlock]} {
                continue
            }
            lappend next [$load getInst]
            if {[string match trunk_* $name]} {
                set trunk_rate [expr {($delay + $wire) / $length}]
                set hub_arrival [arrival [string map {\\ {}} $load_name]]
            }
        }
    }
    set names [lmap inst $level_buffers { $inst getName }]
    lappend level_names $names
    say "base level %d, %2d x %s: input %.1f ps, cell %.1f ps, arm %.1f um, wire %.1f ps" $level [llength $level_buffers] \
        [expr {[llength $names] > 2 ? "[lindex $names 0] ..." : $names}] [latest_input $names] $cell_delay $arm $arm_delay
    set level_buffers $next
    incr level
}
say "base trunk: %.1f ps at the hub from the pin, buffer and wire %.3f ps/um" $hub_arrival $trunk_rate

proc tile_clock_pins {} {
    set found {}
    for {set tile 0} {$tile < 16} {incr tile} {
        lappend found [get_pins "g_tile\[$tile\].u_tile/clk"]
    }
    return $found
}

# The tiles' registers lie behind their clock pins by the view's tree delays.
proc tile_ranges {label} {
    set pin_arrivals {}
    set slews {}
    set low ""
    set high ""
    foreach pin [tile_clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        set slew [get_property $pin slew_max_rise]
        lappend pin_arrivals $arrival
        lappend slews $slew
        set early [expr {$arrival + $::tree_derate * [table_value [dict get $::tree_delays min] $slew]}]
        set late [expr {$arrival + [table_value [dict get $::tree_delays max] $slew]}]
        if {$low eq "" || $early < $low} { set low $early }
        if {$high eq "" || $late > $high} { set high $late }
    }
    set result [list [tcl::mathfunc::min {*}$pin_arrivals] [tcl::mathfunc::max {*}$pin_arrivals] $low $high]
    say "%s: tile clock pins %.1f to %.1f ps (slew up to %.1f ps), tile registers %.1f to %.1f ps" $label \
        {*}[lrange $result 0 1] [tcl::mathfunc::max {*}$slews] {*}[lrange $result 2 3]
    return $result
}
set base_routed [tile_ranges "base, sign-off parasitics"]

# The top's own registers and the farthest of them from the pin.
set spine_pins [spine_register_pins]
set spine_arrivals [lmap pin $spine_pins { get_property $pin arrival_max_rise }]
set base_reach 0.0
set strip_reach 0.0
set strip_pin [list $strip_centre 0.0]
set pin_box [$clock_bterm getBBox]
set base_pin [list [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]] [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]]
foreach pin $spine_pins {
    lassign [pin_places $pin] base strip
    set base_reach [expr {max($base_reach, [manhattan $base_pin $base])}]
    set strip_reach [expr {max($strip_reach, [manhattan $strip_pin $strip])}]
}
say "base top registers: %d, %.1f to %.1f ps, farthest %.1f um from the pin; in the strip %.1f um from the south pin" \
    [llength $spine_pins] [tcl::mathfunc::min {*}$spine_arrivals] [tcl::mathfunc::max {*}$spine_arrivals] $base_reach $strip_reach

# CLOCK TREE OF THE STRIP
# The tree is built in this session's copy of the base, which is never
# written: the tiles move to their places in the strip, and wires are
# estimated from placement. The base's own tree on estimated wires gives the
# offset to the sign-off parasitics.
estimate_parasitics -placement
set line {}
foreach names $level_names {
    lappend line [format "%.1f" [latest_input $names]]
}
say "base, estimated wires, level inputs: %s ps" [join $line ", "]
set base_estimated [tile_ranges "base, estimated wires"]
set offset [expr {[lindex $base_routed 1] - [lindex $base_estimated 1]}]

set buffer_master [$db findMaster $htree_buffer]
set strip_buffers {}
proc place_buffer {name x y} {
    set inst [odb::dbInst_create $::block $::buffer_master $name]
    lappend ::strip_buffers $name
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc drive {inst loads} {
    set net [odb::dbNet_create $::block "[$inst getName]_clk"]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    foreach iterm $loads {
        $iterm connect $net
    }
}

# The base's tree is kept from repair, so its cells and nets are freed first.
foreach iterm $base_clock_loads {
    [$iterm getInst] setDoNotTouch 0
    $iterm disconnect
}
set clock_offset [pin_offset clk]
set nodes {}
for {set column 0} {$column < $strip_columns} {incr column} {
    set loads {}
    foreach tile [list $column [expr {$column + $strip_columns}]] {
        set inst [$block findInst "g_tile\\\[$tile\\\].u_tile"]
        set iterm [$inst findITerm clk]
        [$iterm getNet] setDoNotTouch 0
        $iterm disconnect
        $inst setPlacementStatus PLACED
        lassign [strip_origin $tile] x y
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        lappend loads $iterm
    }
    set x [expr {$column_left($column) + [lindex $clock_offset 0] - $htree_clearance}]
    set inst [place_buffer strip_column_$column $x $strip_spine_centre]
    drive $inst $loads
    lappend nodes [list $inst $x]
}
set depth 0
while {[llength $nodes] > 1} {
    set upper {}
    foreach {low high} $nodes {
        set x [expr {([lindex $low 1] + [lindex $high 1]) / 2}]
        set inst [place_buffer "strip_node_${depth}_[llength $upper]" $x $strip_spine_centre]
        drive $inst [list [[lindex $low 0] findITerm A] [[lindex $high 0] findITerm A]]
        lappend upper [list $inst $x]
    }
    set nodes $upper
    incr depth
}
lassign [lindex $nodes 0] root root_x

proc move_clock_pin {layer x y} {
    foreach bpin [$::clock_bterm getBPins] {
        set box [lindex [$bpin getBoxes] 0]
        set half_x [expr {[$box getDX] / 2}]
        set half_y [expr {[$box getDY] / 2}]
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $::clock_bterm]
    set x [expr {round($x * $::dbu)}]
    set y [expr {round($y * $::dbu)}]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] \
        [expr {$x - $half_x}] [expr {$y - $half_y}] [expr {$x + $half_x}] [expr {$y + $half_y}]
    $bpin setPlacementStatus PLACED
}

proc strip_tree_figures {label} {
    estimate_parasitics -placement
    set line {}
    foreach name $::strip_buffers {
        lappend line [format "%s %.1f" $name [arrival $name/A]]
    }
    say "%s, buffer inputs: %s" $label [join $line ", "]
    set ranges [tile_ranges "$label, estimated wires"]
    say "%s, with the base's offset of %+.1f ps: tile clock pins %.1f to %.1f ps, tile registers %.1f to %.1f ps" \
        $label $::offset {*}[lmap value $ranges { expr {$value + $::offset} }]
    return [lmap value $ranges { expr {$value + $::offset} }]
}

# South pin below the channel between the middle columns, one trunk buffer
# beside it, a trunk up the channel to the spine and along it to the root.
move_clock_pin $pin_layer_vertical $strip_centre 0.0
set trunk [place_buffer strip_trunk_0 $strip_centre $trunk_start]
[$trunk findITerm A] connect $clock_net
drive $trunk [list [$root findITerm A]]
say "strip trunk from the south pin: %.1f um, root at x = %.2f um" \
    [manhattan [list $strip_centre $trunk_start] [list $root_x $strip_spine_centre]] $root_x
set south [strip_tree_figures "strip, clk south"]

# West pin on the spine's centre line, with trunk buffers at the base's step.
[$trunk findITerm A] disconnect
odb::dbNet_destroy [[$trunk findITerm Y] getNet]
odb::dbInst_destroy $trunk
set strip_buffers [lrange $strip_buffers 0 end-1]
move_clock_pin $pin_layer_horizontal 0.0 $strip_spine_centre
set previous $clock_net
set step 0
for {set x $trunk_start} {$x < $root_x - $trunk_step / 2} {set x [expr {$x + $trunk_step}]} {
    set inst [place_buffer strip_trunk_$step $x $strip_spine_centre]
    [$inst findITerm A] connect $previous
    set previous [odb::dbNet_create $block "strip_trunk_${step}_clk"]
    $previous setSigType CLOCK
    [$inst findITerm Y] connect $previous
    incr step
}
[$root findITerm A] connect $previous
say "strip trunk from a west pin: %.1f um, %d trunk buffers" $root_x $step
set west [strip_tree_figures "strip, clk west"]

# Insertion and skew. The chain in front of the top's own tree centres their
# arrivals on the tiles' registers, as in the base, so the flat figures move
# with the tiles' middle, and the skew also with their lower end.
set base_middle [expr {([lindex $base_routed 2] + [lindex $base_routed 3]) / 2}]
foreach {label ranges} [list south $south west $west] {
    set middle [expr {([lindex $ranges 2] + [lindex $ranges 3]) / 2}]
    set shift [expr {$middle - $base_middle}]
    set low_shift [expr {[lindex $ranges 2] - [lindex $base_routed 2]}]
    set line [format "clk %s: tile pins %+.1f ps against the base, tiles' middle %+.1f ps, lower end %+.1f ps" \
        $label [expr {[lindex $ranges 1] - [lindex $base_routed 1]}] $shift $low_shift]
    if {[info exists ::env(FLAT_INSERTION_PS)] && [info exists ::env(FLAT_SKEW_PS)]} {
        append line [format ", flat insertion %.1f ps, flat skew %.1f ps" \
            [expr {$::env(FLAT_INSERTION_PS) + $shift}] [expr {$::env(FLAT_SKEW_PS) + $shift - $low_shift}]]
    }
    say $line
}

# POWER GRID AND BUMPS
# The bump arrays of the flow's rule on both outlines, and the M9 straps of
# each net at the base's offset and pitch. A bump feeds every strap of its
# net under its pad.
proc m9_straps {net_name} {
    set centres {}
    foreach swire [[$::block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq $::bump_layer} {
                lappend centres [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            }
        }
    }
    lsort -real -unique $centres
}

proc bump_array {label width height} {
    set across [expr {int(floor(($width - $::bump_pad) / $::bump_pitch)) + 1}]
    set up [expr {int(floor(($height - $::bump_pitch / 2 - $::bump_pad) / $::bump_pitch)) + 1}]
    set first_x [expr {($width - ($across - 1) * $::bump_pitch) / 2}]
    set first_y [expr {($height - ($up - 1) * $::bump_pitch - $::bump_pitch / 2) / 2}]
    set line [format "%s: %d x %d bumps a rail" $label $across $up]
    foreach net_name [list $::power_net $::ground_net] shift [list 0 [expr {$::bump_pitch / 2}]] {
        set base_straps [m9_straps $net_name]
        set pitch [expr {[lindex $base_straps 1] - [lindex $base_straps 0]}]
        set feeds 0
        set bumps {}
        for {set column 0} {$column < $across} {incr column} {
            set x [expr {$first_x + $column * $::bump_pitch}]
            for {set strap [lindex $base_straps 0]} {$strap < $width} {set strap [expr {$strap + $pitch}]} {
                if {abs($strap - $x) <= $::bump_pad / 2} {
                    incr feeds 3
                }
            }
            for {set row 0} {$row < $up} {incr row} {
                lappend bumps [list $x [expr {$first_y + $row * $::bump_pitch + $shift}]]
            }
        }
        set feeds [expr {$feeds * $up}]

        # The farthest point of the die from a bump of the net, on a 2 um grid.
        set farthest 0.0
        for {set x 0.0} {$x <= $width} {set x [expr {$x + 2.0}]} {
            for {set y 0.0} {$y <= $height} {set y [expr {$y + 2.0}]} {
                set nearest 1e9
                foreach bump $bumps {
                    lassign $bump bump_x bump_y
                    set nearest [expr {min($nearest, abs($x - $bump_x) + abs($y - $bump_y))}]
                }
                set farthest [expr {max($farthest, $nearest)}]
            }
        }
        append line [format ", %s %d feed points and no point over %.0f um from a bump" $net_name $feeds $farthest]
    }
    say "%s, %.0f um2 a bump" $line [expr {$width * $height / ($across * $up)}]
}
say "POWER GRID AND BUMPS"
bump_array base $base_width $base_height
bump_array strip $strip_width $strip_height

# SPARE CELLS
# Spine groups at the flow's pitch along the spine, and the distance bound
# that half a pitch and half the spine's height give.
say "SPARES"
foreach {label length height} [list base $base_width [expr {$base_spine_top - $base_spine_bottom}] strip $strip_width $strip_spine] {
    set count [expr {max(1, round($length / $spare_pitch))}]
    set pitch [expr {$length / $count}]
    say "%s: %d spine groups at %.2f um, bound %.2f um, %d groups with the four named" \
        $label $count $pitch [expr {$pitch / 2 + $height / 2}] [expr {$count + [llength $spare_anchors] / 2}]
}

close $report
puts "ESTIMATES WRITTEN"
