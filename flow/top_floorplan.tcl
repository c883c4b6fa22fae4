source flow/open.tcl
read_sdc $::env(SDC_FILE)
source $rc_script

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tile_master [$db findMaster $tile_cell]
set site_master [[lindex [$db getLibs] 0] findSite $site]
set site_width [$site_master getWidth]
set row_height [$site_master getHeight]

proc microns {value} {
    expr {$value / double($::dbu)}
}

# Rounds a length in microns up to a whole number of steps, in database units.
proc steps {length step} {
    expr {int(ceil(round($length * $::dbu) / double($step))) * $step}
}

# TILE ARRAY
# Each tile is found by the pixel bits that reach it: tile t takes bits 30t
# to 30t + 29, so its row is t / columns and its column t % columns.
set tiles [dict create]
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $tile_master} {
        continue
    }
    set net [[$inst findITerm "pix_data\[0\]"] getNet]
    set ports [expr {$net eq "NULL" ? {} : [$net getBTerms]}]
    if {[llength $ports] != 1 || ![regexp {^pix_data\[(\d+)\]$} [[lindex $ports 0] getName] -> bit]} {
        error "[$inst getName]: pix_data\[0\] does not come straight from a pix_data port"
    }
    dict set tiles [expr {$bit / $tile_pixel_bits}] $inst
}
for {set tile 0} {$tile < $tile_columns * $tile_rows} {incr tile} {
    if {![dict exists $tiles $tile]} {
        error "no tile takes the pixel bits of tile $tile"
    }
}

# OUTLINE
# Columns: an edge strip, the tiles with a channel between each pair, and an
# edge strip. Rows: the same, with the spine in place of the middle channel.
# Every length is a whole number of sites across and of rows up, so the tiles
# sit on the row grid.
set tile_width [steps [microns [$tile_master getWidth]] $site_width]
set tile_height [steps [microns [$tile_master getHeight]] $row_height]

# The router reaches a tile pin only on a track of the top, so each tile's
# origin lies on a grid that holds both the rows or sites and the tracks of
# the tile's pin layers (2.16 um up and 0.432 um across on ASAP7). Channels and
# the spine grow to the next grid line, which keeps them under 12 um.
proc common_step {step layers} {
    foreach layer $layers {
        set pitch [$layer getPitch]
        set multiple $step
        while {$multiple % $pitch} {
            incr multiple $step
        }
        set step $multiple
    }
    return $step
}
set vertical {}
set horizontal {}
foreach mterm [$tile_master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
            set layer [$shape getTechLayer]
            if {[$layer getType] ne "ROUTING"} {
                continue
            }
            if {[$layer getDirection] eq "VERTICAL" && $layer ni $vertical} {
                lappend vertical $layer
            } elseif {[$layer getDirection] eq "HORIZONTAL" && $layer ni $horizontal} {
                lappend horizontal $layer
            }
        }
    }
}
set step_across [common_step $site_width $vertical]
set step_up [common_step $row_height $horizontal]

set channel_across [expr {[steps [expr {[microns $tile_width] + $channel_width}] $step_across] - $tile_width}]
set channel_up [expr {[steps [expr {[microns $tile_height] + $channel_width}] $step_up] - $tile_height}]
set spine_up [expr {[steps [expr {[microns $tile_height] + $spine_height}] $step_up] - $tile_height}]
set edge_across [steps $edge_width $step_across]
set edge_up [steps $edge_width $step_up]

set die_width [expr {2 * $edge_across + $tile_columns * $tile_width + ($tile_columns - 1) * $channel_across}]
set die_height [expr {2 * $edge_up + $tile_rows * $tile_height + ($tile_rows - 2) * $channel_up + $spine_up}]

for {set column 0} {$column < $tile_columns} {incr column} {
    set column_left($column) [expr {$edge_across + $column * ($tile_width + $channel_across)}]
}
set spine_row [expr {$tile_rows / 2}]
set bottom $edge_up
for {set row [expr {$tile_rows - 1}]} {$row >= 0} {incr row -1} {
    set row_bottom($row) $bottom
    set bottom [expr {$bottom + $tile_height + ($row == $spine_row ? $spine_up : $channel_up)}]
}
set spine_bottom [expr {$row_bottom($spine_row) + $tile_height}]
set spine_top $row_bottom([expr {$spine_row - 1}])

# The die must fit the slot that a chip gives the block, so the script stops
# rather than round past it.
set die [lmap value [list 0 0 $die_width $die_height] { microns $value }]
if {[info exists die_limit]} {
    lassign $die_limit width_limit height_limit
    if {[lindex $die 2] > $width_limit || [lindex $die 3] > $height_limit} {
        error [format "die %.2f x %.2f um does not fit the slot of %.2f x %.2f um" \
            [lindex $die 2] [lindex $die 3] $width_limit $height_limit]
    }
}
initialize_floorplan -site $site -die_area $die -core_area $die
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# The spine must hold the top's own cells at the planned growth and use.
set own_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set own_area [expr {$own_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
set spine_needed [expr {$own_area * $spine_growth / $spine_utilisation / [microns $die_width]}]
puts [format "die %.2f x %.2f um, tiles %.2f x %.2f um, spine %.2f um high (%.2f needed for %.1f um2 of cells)" \
    [microns $die_width] [microns $die_height] [microns $tile_width] [microns $tile_height] \
    [microns $spine_up] $spine_needed $own_area]
if {[microns $spine_up] < $spine_needed} {
    error "the spine is too low for the top's cells: [format %.2f $spine_needed] um needed"
}

# TILES
# All tiles keep orientation R0, so their pins and straps line up by column.
dict for {tile inst} $tiles {
    set row [expr {$tile / $tile_columns}]
    set column [expr {$tile % $tile_columns}]
    place_macro -macro_name [$inst getName] -orientation R0 -exact \
        -location [list [microns $column_left($column)] [microns $row_bottom($row)]]
    $inst setPlacementStatus FIRM
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
# Places the named ports in order along one edge, from a start point in steps.
proc spread_pins {names edge layer start step} {
    set along $start
    foreach name $names {
        switch $edge {
            west { set location [list 0 $along] }
            east { set location [list [microns $::die_width] $along] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        set along [expr {$along + $step}]
    }
}

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]]
    }
    return $names
}

# Pixel bits enter straight above the tile pin that takes them, and output bits
# leave straight below the pin that drives them. The tiles of a column share
# those columns of pins, so each tile row is shifted by two tracks.
set vertical_track [[$db getTech] findLayer $pin_layer_vertical]
set track_step [expr {2 * [$vertical_track getPitch]}]
dict for {tile inst} $tiles {
    set row [expr {$tile / $tile_columns}]
    set column [expr {$tile % $tile_columns}]
    foreach {bus width y} [list $north_pins $tile_pixel_bits $die_height $south_pins $tile_output_bits 0] {
        for {set bit 0} {$bit < $width} {incr bit} {
            set box [[lindex [[$tile_master findMTerm "$bus\[$bit\]"] getMPins] 0] getBBox]
            set x [expr {$column_left($column) + ([$box xMin] + [$box xMax]) / 2 + $row * $track_step}]
            set port "$bus\[[expr {$tile * $width + $bit}]\]"
            place_pin -pin_name $port -layer $pin_layer_vertical \
                -location [list [microns $x] [microns $y]] -force_to_die_boundary
        }
    }
}

# The register port and the other west inputs sit beside the spine's centre
# line, next to the front end and the sequencer. The clock enters there on the
# west edge, or on the south edge below the channel between the two middle
# columns, where no tile pin lies.
set pin_step 0.384
set spine_centre [microns [expr {($spine_bottom + $spine_top) / 2}]]
switch $clock_edge {
    west {
        place_pin -pin_name $clock_port -layer $pin_layer_horizontal -location [list 0 $spine_centre] -force_to_die_boundary
    }
    south {
        set middle [expr {$tile_columns / 2 - 1}]
        set clock_x [microns [expr {$column_left($middle) + $tile_width + $channel_across / 2}]]
        place_pin -pin_name $clock_port -layer $pin_layer_vertical -location [list $clock_x 0] -force_to_die_boundary
    }
    default {
        error "clock_edge $clock_edge: the clock enters on the west or the south edge"
    }
}
spread_pins [port_names $west_pins_above] west $pin_layer_horizontal [expr {$spine_centre + $pin_step}] $pin_step
spread_pins [port_names $west_pins_below] west $pin_layer_horizontal [expr {$spine_centre - $pin_step}] -$pin_step

# Each tile's scan ports sit on the east edge beside its tile row, and the
# top's chains and scan_en beside the spine.
for {set row 0} {$row < $tile_rows} {incr row} {
    set names {}
    for {set column 0} {$column < $tile_columns} {incr column} {
        set tile [expr {$tile_columns * $row + $column}]
        for {set chain 0} {$chain < $tile_chains} {incr chain} {
            set bit [expr {$tile * $tile_chains + $chain}]
            lappend names "scan_in\[$bit\]" "scan_out\[$bit\]"
        }
    }
    set row_centre [microns [expr {$row_bottom($row) + $tile_height / 2}]]
    spread_pins $names east $pin_layer_horizontal [expr {$row_centre - $pin_step * [llength $names] / 2}] $pin_step
}
spread_pins $top_scan_pins east $pin_layer_horizontal [expr {$spine_centre - $pin_step * [llength $top_scan_pins] / 2}] $pin_step

# RESULTS
write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
