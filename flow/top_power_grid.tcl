source flow/open.tcl
source $rc_script

# The kit gives M8 and M9 no resistance, which stops the drop analysis.
foreach {layer resistance} $power_layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance
}

# SUPPLY NETS
add_global_connection -net $power_net -pin_pattern "^${power_net}$" -power
add_global_connection -net $ground_net -pin_pattern "^${ground_net}$" -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# TOP GRID
# The M5 straps stop at the tiles and serve the rows in the spine, the
# channels and the edge strips. M8 and M9 run over the whole die, and M9
# carries the top's supply pins.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer $strap_layer -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid top -layer M8 -width $m8_width -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid top -layer M9 -width $m9_width -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers [list M2 $strap_layer]
add_pdn_connect -grid top -layers [list $strap_layer M8] -cut_pitch $upper_cut_pitch
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $top_cut_pitch

# TILES
# The M8 straps land on each tile's M5 supply straps through via stacks.
define_pdn_grid -name tiles -macro -cells $tile_cell
add_pdn_connect -grid tiles -layers [list $strap_layer M8] -cut_pitch $upper_cut_pitch

pdngen

# RESULTS
write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
