# KIT AND CELL CHOICE
# The top shares the tile's kit, libraries and cell choice.
source [file join [file dirname [info script]] twc_tile.tcl]

# TILE VIEWS
# The views are written from the routed tile on extracted wires, one corner a
# session. Each Liberty view comes after the kit's libraries of its corner.
set tile_cell twc_tile
set tile_views build/twc_top/views
lappend cell_lefs $tile_views/twc_tile.lef
lappend liberty_slow $tile_views/twc_tile_SS.lib
lappend liberty_typical $tile_views/twc_tile_TT.lib
lappend liberty_fast $tile_views/twc_tile_FF.lib

# FLOORPLAN
# A near-square array of four rows of four tiles, with the spine between rows
# 1 and 2.
set tile_columns 4
set tile_rows 4

# Plain channels and the strips along the die edges have one width. A channel
# takes a 1.08 um halo beside each tile and about 6 um of rows, enough for
# the repeaters of the 122 to 126 pixel and output bits that cross it in each
# column, the clock buffers that reach the tile clock pins and a pair of M5
# straps. That is 8.1 um (30 rows, 150 sites), under the 12 um limit.
set channel_width 8.1
set edge_width 8.1
set macro_halo 1.08

# The spine holds the top's own cells and the repeaters of the 496 bits that
# cross it. Synthesis gives 1,128 um2 of the top's own cells, which we expect
# to grow by 40% with scan, repair and the clock tree. At 45% use along the
# 288.9 um spine that needs 1,128 x 1.4 / 0.45 / 288.9 = 12.1 um. We give it
# 13.5 um (50 rows), which leaves about 10% for changes before RTL freeze. The
# floorplan checks the sum again on every netlist.
set spine_growth 1.4
set spine_utilisation 0.45
set spine_height 13.5

# PINS
# Ports run on M6 (west and east) and M7 (north and south), above the tiles.
set pin_layer_vertical M7
set pin_layer_horizontal M6
set clock_port clk
set clock_edge west
set north_pins {pix_data}
set south_pins {lb_data}
set west_pins_above {bx_strobe rst_n cfg_clk cfg_rst_n reg_req reg_we reg_ack reg_addr*}
set west_pins_below {reg_wdata* reg_rdata*}
set top_scan_pins {scan_en scan_in[64] scan_in[65] scan_in[66] scan_in[67]
    scan_out[64] scan_out[65] scan_out[66] scan_out[67]}
set tile_pixel_bits 30
set tile_output_bits 32
set tile_chains 4

# ROUTING LAYERS
set min_routing_layer M2
set min_clock_layer M4
set max_routing_layer M7

# POWER GRID
# Rails on M1 and M2 and M5 straps like the tile's serve the top's cells. M8
# and M9 cover the die and land on the tiles' M5 straps. The M8 pitch equals the tiles' strap
# pitch, and it is short enough that every channel holds one M8 strap of each
# net to take its M5 straps.
set rail_width 0.018
set power_layer_resistance {M8 8.4e-3 M9 8.9e-3}

# The via stack from an M5 strap to M8 leaves an M6 pad as tall as the M8
# strap is wide, and the deck allows M6 640 nm across at most (M6.W.2), so M8
# is 0.6 um wide.
set m8_width 0.6
set m8_pitch 5.4
set m8_offset 1.0
set m9_width 0.8
set m9_pitch 10.8
set m9_offset 2.0

# Wider cut pitches than pdngen's own keep the V6 and V8 arrays to the
# deck's spacing.
set upper_cut_pitch 0.08
set top_cut_pitch 0.114

# Sign-off feeds the grid at the chip's bumps, modelled as a 50 um array of
# 16 um pads on M9 for each rail.
set bump_layer M9
set bump_pitch 50.0
set bump_pad 16.0

# SCAN
# The flow leaves scan_en free, so that repair builds its buffer tree and
# mends hold on the shift paths. A level may also leave out setup from
# scan_en, because sign-off holds it at 0 in func and gives it 5 ns in shift.
set scan_enable_setup_free 0
proc relax_scan_enable {} {
    if {$::scan_enable_setup_free} {
        set_false_path -setup -from [get_ports scan_en]
    }
}

# Chains 64 to 66 take the clk flops and chain 67 the cfg_clk flops.
set first_top_chain 64
set config_chain 67
set config_clock cfg_clk

# PLACEMENT
set place_density 0.55
set setup_margin 0

# SPARE CELLS
# Groups run along the whole spine at about 30 um, named spine<NN> from west
# to east, so that the sequencer copies and reset registers beside the far
# tile columns have one near. Four more sit at the median of the register
# port's front end, the sequencer's counter, the tile bus hub and the
# calibration loop. The front end's group holds a cfg_clk flop, which joins
# chain 67.
set spare_group_cells {
    nand2 NAND2x1_ASAP7_75t_L 2
    nor2  NOR2x1_ASAP7_75t_L  2
    inv   INVx1_ASAP7_75t_L   2
    buf   BUFx2_ASAP7_75t_L   1
    aoi21 AOI21x1_ASAP7_75t_L 1
    oai21 OAI21x1_ASAP7_75t_L 1
    xor2  XOR2x2_ASAP7_75t_L  1
    sdf   SDFHx1_ASAP7_75t_R  1
    tielo TIELOx1_ASAP7_75t_L 1
}
set spare_layout spine
set spare_region spine
set spare_pitch 30.0
set spare_anchors {
    reg_port    u_reg_frontend.*
    sequencer   u_sequencer.slot_count*
    bus_hub     u_tile_bus_hub.*
    calibration u_calibration.*
}
set spare_config_groups {reg_port}

# CLOCK TREE
# clk runs from its west pin along the spine's centre line to the hub, which
# lies at the centroid of the sixteen tile clock pins, and an H-tree of BUFx12f
# reaches each pin from a point in the channel two halos west of it. One
# trunk buffer beside the pin drives the 140 um to the hub. The top's registers
# get a tree of their own from the pin, behind a chain of BUFx4 that is as long
# as it takes to match the tiles' own insertion of about 185 ps at SS. Whole
# BUFx4 steps are about 32 ps at SS, so the chain's last buffer then takes
# whichever of the fine masters balances best.
set htree_buffer BUFx12f_ASAP7_75t_R
set htree_clearance 2.16
set htree_axes {x y x y}
set clock_buffers_in_spine 0
set trunk_start 4.0
set trunk_step 120.0
set delay_buffer BUFx4_ASAP7_75t_R
set delay_chain_limit 16
set delay_fine_buffers {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx4f_ASAP7_75t_R
    BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
