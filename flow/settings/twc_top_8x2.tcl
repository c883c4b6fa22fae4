# The derivative twc_top_8x2 is the base top's RTL and tile in two rows of
# eight tiles, for a strip slot of 590 x 160 um. Every setting not given here
# is the base's.
source [file join [file dirname [info script]] twc_top.tcl]

# FLOORPLAN
# The spine lies between the two rows. It is twice as long as the base's, so
# the top's 1,104.6 um2 of cells need only 1,104.6 x 1.4 / 0.45 / 581.85 =
# 5.9 um of it. We give it one grid step less than the base, 12.15 um, which
# leaves room for a 1.08 um halo north and south in the slot. The die is then
# 581.85 x 156.33 um, and one more 2.16 um step up would still fit, but two
# would not.
set tile_columns 8
set tile_rows 2
set spine_height 11.34
set die_limit {590.0 160.0}

# PINS
# The clock enters on the south edge at the die's centre, below the channel
# between columns 3 and 4, because a west pin would add the length of four
# columns to the trunk.
set clock_edge south

# CLOCK TREE
# The trunk runs up the centre channel to the spine and along it to the hub.
# The H-tree halves across three times, so that every buffer stands in the
# spine, and each of the last drives the two tiles of its column.
set htree_axes {x x x y}

# The tree's buffers stand in the spine and join its group. On routed wires
# the top's own tree, which reaches along the whole spine, comes out later
# against the tiles than placement estimates it, so global routing may take a
# buffer off the chain, or add one, where the middles lie more than half a
# BUFx4 step apart.
set clock_buffers_in_spine 1
set chain_retune_limit 16.0

# SCAN
# Setup from scan_en is left out of the flow's repair, because scan_en crosses
# the whole spine to the west end's flops. No sign-off mode times it, since
# func holds it at 0 and shift at 1, and the tester must let it settle for
# about 1 ns before the next shift edge.
set scan_enable_setup_free 1
