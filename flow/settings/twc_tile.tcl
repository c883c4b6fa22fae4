# KIT
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {R L SL} { file join $platform_dir lef asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set rc_script $platform_dir/setRC.tcl
set site asap7sc7p5t

# Slow corner of every flavour we use. RVT comes first because it sets the units.
set liberty_slow {}
foreach vt {RVT LVT SLVT} {
    lappend liberty_slow {*}[lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_SS_nldm_*.lib.gz]]
    lappend liberty_slow $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# SYNTHESIS
set reset_port rst_n

# Flops and clock gates are RVT and logic is LVT, with SLVT where a path needs
# it. DFFHQx4 and the set-reset flop have no scan twin, and thin cells (*xp*)
# are kept out because their pins are hard to reach. The double-height clock
# gates cost twice the area of ICGx5, which drives a gate's 40 registers
# well enough. Synthesis also leaves out the scan flops, which the layout puts
# in.
set dont_use_cells {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQx4_* DFFASRHQN* DHL* DLL*
    DFF*_L DFF*_SL SDF*_L SDF*_SL ICG*_L ICG*_SL ICG*DC_*
}
set dont_use_synthesis {SDF*}
set sequential_cells {DFF* SDF* ICG* TAPCELL*}

# Returns the RVT cells among the names that are not sequential. The clock tree
# frees its own RVT buffers again.
proc rvt_logic {names} {
    set found {}
    foreach name $names {
        if {![string match *_ASAP7_75t_R $name]} {
            continue
        }
        set sequential 0
        foreach pattern $::sequential_cells {
            if {[string match $pattern $name]} {
                set sequential 1
            }
        }
        if {!$sequential} {
            lappend found $name
        }
    }
    return $found
}

# FLOORPLAN
# With five TOT bins the tile synthesizes to 1,752 um2 of cells, about 3,540 of
# them flops. Each scan twin is 0.073 um2 larger, which adds 258 um2. The first
# routed tile grew by 8% from the scan netlist through port buffers, the clock
# tree, hold repair and taps (2,177 um2 on a 63.18 um core, 55.1%), and 58% of
# the routed core is cells, so
#   (1,752 + 258) x 1.08 / 0.58 = 3,743 um2 of core, a side of 61.2 um.
# The side is rounded up to 61.29 um, a whole number of rows (0.27 um) and
# sites (0.054 um), and the die adds 1.08 um on every side for the pins.
set target_utilisation 0.58
set core_side 61.29
set core_margin 1.08
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# PINS
# North and south pins run on M5, west pins on M4. The clock pin sits at the
# middle of the west edge, with the sequencer and bus inputs above it and the
# read data and calibration tap below it.
set pin_layer_vertical M5
set pin_layer_horizontal M4
set north_pins {pix_data*}
set south_pins {lb_data*}
set west_pins_above {scan_in* scan_en rst_n seq_slot* csr_sel csr_we csr_addr* csr_wdata*}
set west_pins_below {csr_rdata* cal_select cal_pixel* cal_valid cal_bin* cal_time* scan_out*}
set clock_port clk

# ROUTING LAYERS
# M1 holds the cells' pins and rails, so signals and clocks start at M2.
set min_routing_layer M2
set min_clock_layer M4
set max_routing_layer M5

# POWER GRID
set power_net VDD
set ground_net VSS
set strap_layer M5
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 0.3

# SCAN
set scan_chains 4
set scan_swap {
    DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
    DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
    DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
}
set synchroniser_first_stage {*stage1*}

# PLACEMENT
set place_density 0.62

# Repair keeps 20 ps of setup in hand. The reciprocal's ranks end within
# 20 ps of the clock once their registers sit behind gates, whose branches
# the tree balances more coarsely than leaf buffers.
set setup_margin 20

# SPARE CELLS
# A group holds what a small logic fix needs, with a tie cell of the flavour
# that synthesis uses. Thin cells stay out as elsewhere. Sixteen groups sit on
# a 4 x 4 grid over the core, r<row>c<column> with row 0 at the south, so
# every cell has a group within 15.3 um (Manhattan).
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
set spare_layout grid
set spare_grid 4

# CORNERS
# Setup is repaired at SS and hold at FF, and the reports add TT for the clock
# slew. Each corner takes the same releases as the slow one, so the newer
# SIMPLE library of FF stays out.
proc liberty_files {corner} {
    set files {}
    foreach vt {RVT LVT SLVT} {
        foreach {part release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            lappend files $::platform_dir/lib/NLDM/asap7sc7p5t_${part}_${vt}_${corner}_nldm_${release}.lib.gz
        }
        lappend files $::platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    return $files
}
set liberty_fast [liberty_files FF]
set liberty_typical [liberty_files TT]
set extraction_rules $platform_dir/rcx_patterns.rules

# CLOCK TREE
# The platform prices clock wires at 51 ohm/um, but the tree routes on M4 and
# M5, so estimates take M5 (19 ohm/um). With BUFx12f at the root and the
# leaves the tree has four or five levels, the coefficient gates included.
# A bound on skew in the tree builder balances the gated branches more finely
# but adds two levels and about 35 ps of insertion, so the tree is left
# unbounded and no skew is spent on purpose.
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_root_buffer BUFx12f_ASAP7_75t_R
set clock_wire_layer M5

# The rank gates drive their registers directly as leaf drivers, so the tree
# is built on the root net alone and balances the delay behind each gate.
# Leaves take clusters of up to 35 sinks on BUFx12f, as in release 2.1.
set clock_root_net clk
set clock_cluster_size 35
set clock_leaf_buffer BUFx12f_ASAP7_75t_R

# REPAIR AFTER THE TREE
# Hold is repaired to 8 ps at both corners. The port delays take their
# reference register from the clock arrivals, which move a little once the
# wires are extracted, and with 5 ps the gated tile ended at 5.7 ps after
# extraction, under release 2.1's 6.0 ps.
set hold_margin 8

# ROUTING
set routing_adjustment 0.25
set router_iterations 64

# FINISH
# Fillers come in each flavour, because a gap takes the implant of its
# neighbours.
set filler_cells [concat {*}[lmap vt {R L SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
set cell_gds [lmap vt {R L SL} { file join $platform_dir gds asap7sc7p5t_28_${vt}_220121a.gds }]
set layout_technology $platform_dir/KLayout/asap7.lyt
