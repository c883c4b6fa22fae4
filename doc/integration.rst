Integration notes
=================

struvite-twc is delivered as one hardened block, ``twc_top``, which holds its
sixteen ``twc_tile`` instances. The chip places it like a macro, feeds it power
on M8 and M9, and connects the pixel matrix on the north edge, the latency
buffers on the south edge and the control side on the west edge. These notes
give what the chip needs to do that. The ports, register map and ordering
rules are in the interface note.

Release 3.0 rebuilds both levels from a new RTL that halves the block's power.
A tile's pipeline ranks load only when the word that reaches them is a hit,
through clock gates that drive their registers directly, and the delay line is
a circular buffer that writes each hit word once. The held registers of the
tile bus and of the top's register and bus units load through gates as well.
The flag ``STATUS.saturated``, which release 2.1 added to the routed top as a
metal-only ECO, is now in the RTL, so neither level carries an ECO and every
spare cell is free. The outline, pins, power grid and port budgets are those
of release 2.0, and the register map is that of release 2.1. Release 3.1
changes only the top's register port (interface note, section "Register
port"), which adds a second histogram read to the spine. The measured figures
below are those of release 3.0 from its clean build, clean-9, unless they
name another run. Release 3.1's timing, clock and power figures, from its
clean build clean-10, are in the README. Those of release 2.1.1 come from clean-8 or from the
run they name. The README names the run and commit of each release.

Outline and pins
----------------

The die is 295.002 x 305.370 um, with its origin at the lower left corner. The
block uses M1 to M7 for signals and M8 and M9 for its power grid. Nothing of
the chip may route over the block on M1 to M7. M8 and M9 over the block carry
the block's own grid, so the chip's grid must join it there and carry only
power across the block.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - ports
     - placement
   * - north
     - M7
     - ``pix_data[479:0]``
     - each bit straight above the tile pin that takes it, the rows of tiles
       two M7 tracks (0.128 um) apart
   * - south
     - M7
     - ``lb_data[511:0]``
     - each bit straight below the tile pin that drives it, in the same way
   * - west
     - M6
     - ``clk``, ``rst_n``, ``bx_strobe``, ``cfg_clk``, ``cfg_rst_n``,
       ``reg_req``, ``reg_we``, ``reg_ack``, ``reg_addr``, ``reg_wdata``,
       ``reg_rdata``
     - ``clk`` on the spine's centre line, the others at a 0.384 um pitch
       above and below it
   * - east
     - M6
     - ``scan_en``, ``scan_in[67:0]``, ``scan_out[67:0]``
     - each tile's eight scan ports beside its tile row, the top's beside the
       spine

The abstract (``twc_top.lef``) blocks M1 to M9 over the whole die and gives
the supply pins on M1, M2, M8 and M9. In clean-9 it holds 1,219 pins: 480 on
the north edge, 512 on the south edge, 88 on the west edge and 137 on the east
edge. The chip's grid joins the block at the M9 straps. We suggest a halo of
1.08 um around the block, as the block leaves around each tile, so that the
chip's cells do not crowd its edge pins.

Power
-----

The block's grid has rails on M1 and M2, straps on M5 inside each tile and in
the channels, M8 straps of 0.6 um at a 5.4 um pitch and M9 straps of 0.8 um at
a 10.8 um pitch. The chip feeds it from M9. Sign-off modelled the chip's bumps
as a 50 um array of 16 um pads on M9 for each rail (36 bumps a rail, 180 feed
points on VDD and 144 on VSS). A sparser feed raises the drop.

The static IR-drop limit of 3% a rail is shared between the levels: 1.0% for a
tile and 2.0% for the top, since their drops add. Sign-off computes the drop
from the currents of the workload at TT.

.. list-table::
   :header-rows: 1

   * - level
     - share of the limit
     - release 3.0, clean-9
     - release 2.0, clean-6
   * - tile
     - 1.0%
     - 0.21% on VDD (1.50 mV) and on VSS (1.45 mV)
     - 0.25% on VDD, 0.22% on VSS
   * - top with its tiles
     - 2.0%
     - 0.82% on VDD and on VSS (5.73 mV)
     - 1.63% on VDD and on VSS (11.4 mV)

The grid is unchanged, so the drop fell with the block's current. A workload
that draws more than the sign-off's raises the drop in proportion.

Consumption
~~~~~~~~~~~

At TT the workload draws 62.62 mW, with every pixel hit in every crossing
(sign-off's power check, clean-9). The sixteen tiles take 58.02 mW (3.626 mW
each) and the top's own logic 4.60 mW. Release 2.1.1 drew 121.78 mW on the
same workload, 7.260 mW a tile and 5.61 mW in the top's own logic. Leakage is
about 0.34 mW for the whole block, so the supply current follows the clock and
the hit rate. Release 3.1 draws 62.97 mW (clean-10), because the register
port's second histogram read brings the top's own logic to 4.94 mW, and
20.39 mW with no hits (20.32 mW in release 3.0). The tables below are release
3.0's.

``make power-breakdown`` splits every cell's power in the sign-off runs by part
and by unit, and the parts add up to each run's total (run power-2).

.. list-table:: Power by part, workload at TT (run power-2)
   :header-rows: 1

   * - part
     - tile 2.1.1 (mW)
     - tile 3.0 (mW)
     - top's own 2.1.1 (mW)
     - top's own 3.0 (mW)
   * - clock tree buffers and inverters
     - 1.773
     - 0.786
     - 1.745
     - 1.177
   * - clock gates
     - 0.082
     - 0.333
     - 0.094
     - 0.068
   * - register clock pins
     - 2.060
     - 0.817
     - 0.754
     - 0.297
   * - register internal, data
     - 1.009
     - 0.466
     - 0.051
     - 0.051
   * - register output nets
     - 0.386
     - 0.166
     - 0.016
     - 0.018
   * - combinational internal
     - 0.823
     - 0.464
     - 0.974
     - 1.021
   * - combinational net switching
     - 1.113
     - 0.574
     - 1.932
     - 1.933
   * - leakage
     - 0.014
     - 0.019
     - 0.045
     - 0.033
   * - total
     - 7.260
     - 3.626
     - 5.612
     - 4.598

A tile's clock network fell from 3.92 to 1.94 mW. The tree lost 0.99 mW, as it
shrank from 120 to 48 buffers, and the register clock pins lost 1.24 mW, while
the 265 gates now draw 0.33 mW. The data power fell by about as much again,
because a gated rank holds its word through the empty slots and the logic
behind it stops switching.

.. list-table:: Tile by unit, workload at TT (run power-2)
   :header-rows: 1

   * - unit
     - 2.1.1 (mW)
     - 3.0 (mW)
     - 3.0 clock (mW)
     - 3.0 data (mW)
   * - clock tree
     - 1.773
     - 0.786
     - 0.786
     - 0.000
   * - field and hit pipeline
     - 0.826
     - 0.560
     - 0.286
     - 0.273
   * - reciprocal
     - 0.890
     - 0.509
     - 0.223
     - 0.283
   * - coefficient store and read mux
     - 0.874
     - 0.491
     - 0.192
     - 0.294
   * - TOA and TOT scaling
     - 0.698
     - 0.365
     - 0.081
     - 0.281
   * - output delay line
     - 1.135
     - 0.333
     - 0.138
     - 0.193
   * - walk multiply
     - 0.374
     - 0.203
     - 0.033
     - 0.168
   * - offset, rounding and saturation
     - 0.341
     - 0.199
     - 0.083
     - 0.115
   * - TOT bin and coefficient select
     - 0.140
     - 0.079
     - 0.031
     - 0.048
   * - tile bus
     - 0.149
     - 0.043
     - 0.030
     - 0.011
   * - calibration tap
     - 0.037
     - 0.036
     - 0.032
     - 0.004
   * - spare cells
     - 0.022
     - 0.022
     - 0.022
     - 0.000

The output delay line saved the most, since the circular buffer writes a hit
word once instead of shifting it through 13 ranks. The calibration tap and the
spare cells are not gated and did not change. In the top's own logic the gates
took the clock power of ``u_reg_core`` from 0.195 to 0.015 mW, of
``u_calibration`` from 0.395 to 0.148 mW and of ``u_tile_bus_hub`` from 0.087
to 0.031 mW. The buffers that carry words to the tiles and to the output ports
draw about what they drew before (2.92 against 2.88 mW), and now take 64% of
the top's own logic.

With no hits
~~~~~~~~~~~~

The power with no hits was measured on each routed netlist. A simulation with
every hit flag low dumps 20 whole crossings after reset, and the timer reads
that activity at TT with the sign-off's libraries and parasitics (``make
power-idle``). The same timer run on the sign-off's own activity gives the
sign-off's totals with no gap. Release 2.1.1 was measured in run idle-1 and
release 3.0 in run idle-2 on clean-9. A crossing is 28 cycles, 24.95 ns.

.. list-table:: Power and energy per crossing at TT
   :header-rows: 1

   * - case
     - 2.1.1 (mW)
     - 2.1.1 (nJ a crossing)
     - 3.0 (mW)
     - 3.0 (nJ a crossing)
   * - block, one hit per crossing per pixel
     - 121.78
     - 3.04
     - 62.62
     - 1.56
   * - block, no hits
     - 91.0
     - 2.27
     - 20.32
     - 0.51
   * - tile, one hit per crossing per pixel
     - 7.260
     - 0.181
     - 3.626
     - 0.090
   * - tile, no hits
     - 5.50
     - 0.137
     - 1.157
     - 0.029

With no hits the block now draws a third of its workload figure, where
release 2.1.1 drew three quarters. Nearly all of it is clock. A tile's clock
network takes 1.10 of its 1.16 mW, and the tree alone 0.79 mW, while the gated
ranks, the delay line and the logic behind them stand still. The top's own
logic draws 1.80 mW, and the sixteen tiles lie between 1.157 and 1.158 mW.
Each hit adds about 4.1 pJ, against 3.0 pJ in release 2.1.1, because the
switching that a word causes is now spent on hits alone.

The idle figure depends on the coefficient words. The window writes none, so
every flop starts from a random value (seed 1). In release 2.1.1 the
coefficient read mux followed the slot with or without a hit, and a tile with
every coefficient at 0 drew 0.91 mW less than with random words (run idle-1).
In release 3.0 the ranks behind the mux load only for a hit, so with no hits a
tile's registers and logic draw 0.031 mW and its leakage 0.027 mW, and other
words can move the figure only a little. The case with every coefficient at 0
was not run on release 3.0.

The breakdown's tables also carry an idle column, an estimate from the timer's
activity propagation that keeps the workload's rates on the gated clock pins.
It gives 37.5 mW for the block of release 3.0 and should not be used.

We suggest that the chip sizes the block's supply for the workload figure,
about 89 mA at 0.7 V and TT. Because the current now follows the hit rate, it
swings further than before. A burst of hits after a quiet spell raises it
from about 29 mA to 89 mA within one crossing, as the hit words fill the
ranks, where release 2.1.1 moved between 130 and 174 mA. The decoupling near
the block should cover that step. All these figures are at TT and leave out
glitch power, because the simulations have no cell delays, so the chip should
add its own margin for the corners and for glitches.

Clock
-----

``clk`` enters at the west pin on the spine's centre line. A trunk runs to the
die's centre and a four-level H-tree reaches the sixteen tile clock pins. The
top's own registers hang on a tree of their own behind a delay chain that
matches their late arrival to the tiles' registers. The chip's clock tree
should end at the ``clk`` pin at the same time as it ends at the pixel matrix
and the latency buffers, since the port budgets below assume that the block's
registers see the edge one insertion delay after the pin.

The figures below were measured on the flat block in clean-9 (both levels'
netlists with sign-off's extracted SPEF, late arrivals with 5% derate, the
same in ``func`` and ``shift``, own check).

.. list-table::
   :header-rows: 1

   * - corner
     - insertion, pin to any flop
     - skew
   * - SS
     - 471.7 ps
     - 46.1 ps
   * - TT
     - 333.8 ps
     - 24.1 ps
   * - FF
     - 263.7 ps
     - 28.5 ps
   * - limit
     - 590 ps
     - 100 ps

Release 2.1.1 had 476.6 ps of insertion and 31.5 ps of skew at SS (clean-8).
The skew rose because a tile's registers now see the edge earlier (section
Clock inside a tile), while the top's own registers arrive as before. At SS
the earliest flop is in a tile (425.6 ps) and the latest in the calibration
loop's histogram (471.7 ps).

In clean-9 the block's tree ended 118.3 ps inside the 590 ps that the
pixel-matrix and latency-buffer trees were planned to match at SS, so the chip
can pad the block's branch by the difference to end all three together.
``cfg_clk`` is a separate 100 MHz clock for the register port, asynchronous to
``clk``. In clean-9 its insertion at its 90 flops is 75 to 79 ps at SS, 52 to
56 ps at TT and 39 to 44 ps at FF, from sign-off's clock arrivals.

Clock inside a tile
~~~~~~~~~~~~~~~~~~~

A tile's tree is built on its root net alone, and the clock gates are its leaf
drivers. Each of the 80 gates of the pipeline ranks and the delay line drives
at most 24 registers directly and is placed among them. The tree holds 48
BUFx12f buffers, 42 of them leaves, and reaches the 265 gates, the registers
that no gate stops and the 16 spare flops. It balances the delay behind each
gate against the free registers.

.. list-table::
   :header-rows: 1

   * - tile figure
     - release 2.1.1, clean-8
     - release 3.0, clean-9
     - limit
   * - clock buffers
     - 120
     - 48
     -
   * - clock gates
     - 180
     - 265
     -
   * - mean clock arrival at SS (sign-off)
     - 185.4 ps
     - 167.2 ps
     -
   * - skew (sign-off)
     - 19.7 ps
     - 21.3 ps
     -
   * - slew at the clock pins at TT (sign-off)
     - 26.7 ps
     - 54.0 ps
     - 60 ps

A gated register's clock pin sees a pulse only in a cycle that carries a hit
or a write to it, so the tile's clock current follows the hit rate. The chip
sees none of this at the ``clk`` pin, which the views time as before.

Port timing
-----------

The block was closed to these budgets, each counted from the mean clock arrival
at the block's registers. The SDC takes that reference from the sign-off
command's SDC helpers (``at_mean_arrival``), which the SDC sources. The
budgets and constraints are those of release 2.0. In clean-9 the top's worst
setup path at SS keeps +73.9 ps, a pixel input into a tile (``pix_data[392]``
into tile 13, run paths-2), and its worst hold at FF keeps +8.8 ps. Timed
flat, with both levels' netlists and parasitics, the block keeps +47.6 ps of
setup at SS and +8.8 ps of hold at FF in ``func`` (own check).

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget outside the block
   * - ``pix_data``
     - ``clk``
     - input delay 360 ps (max), 0 ps (min)
   * - ``lb_data``
     - ``clk``
     - output delay 400 ps (max), 0 ps (min)
   * - ``bx_strobe``
     - ``clk``
     - input delay 400 ps (max), 0 ps (min)
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - ``cfg_clk``
     - input delay 5 ns (max), 0 ns (min)
   * - ``reg_ack``, ``reg_rdata``
     - ``cfg_clk``
     - output delay 5 ns (max), 0 ns (min)
   * - ``rst_n``, ``cfg_rst_n``
     - none
     - asserted asynchronously, 400 ps from the pin to the first synchroniser
       stage
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk``, chain 67 on ``cfg_clk``
     - 200 ps in ``func``, where they are static

In ``func``, ``scan_en`` must be held at 0, or it holds every clock gate
open. In ``shift`` (100 MHz on both clocks), ``scan_en`` is held at 1, every
functional port is treated as changing at half the shift period. Each input is
assumed to be driven by a BUFx4 and each output to see 4 fF.

Resets and programming
----------------------

Both resets are active low and asserted asynchronously. ``rst_n`` must stay
low for at least 16 ``clk`` cycles and ``cfg_rst_n`` for at least 4 ``cfg_clk``
cycles, with both clocks running. They may be released in either order. Coefficients and thresholds are not reset,
so after power-up every pixel's offset, slopes and intercepts and every tile's
thresholds must be written through the register port before the first
crossing whose hits are used. The sequence is:

#. Assert both resets with both clocks running, and release them.
#. Write each tile's thresholds and each pixel's coefficient words through
   ``reg_req``, ``reg_we``, ``reg_addr`` and ``reg_wdata``, waiting for
   ``reg_ack`` on each access. Outside the resets ``reg_ack`` comes within 4
   ``cfg_clk`` cycles plus 30 ``clk`` cycles of the edge that accepts the
   request, which a master can use for its time-out.
#. Start the bunch-crossing strobe. The first strobe aligns the slot count
   without an error. The strobe is one ``clk`` cycle wide, three cycles before
   pixel 0's word, and due every 28 cycles.
#. Optionally program and enable the calibration loop (``CAL_REFERENCE``,
   ``CAL_CONTROL``). ``CAL_CONTROL.step_shift`` divides each intercept step
   by 1, 2, 4 or 8. Software written for release 1.0 must write it as 0.

The top registers are cleared by every core reset, and a write that meets one
may be lost, so they must be written again after each core reset.

Corrected words leave on ``lb_data`` exactly 28 cycles after their pixel words
entered, for every slot.

The sequence is that of release 2.1.1. ``STATUS.saturated`` is now in the RTL
with the function that release 2.1 gave it, so software sees the same flag,
set and cleared as the interface note describes. The gated pipeline registers
are not reset. After a core reset they hold unknown values until the first hit
passes them, and no output reads them before then, because the registers
that drive the outputs (rank 28 and the calibration tap) are not gated and are
cleared by the reset and by the hit chain.

Scan
----

The block has 68 scan chains, all shifted by ``clk`` except chain 67, which
holds the ``cfg_clk`` flops. ``scan_en`` selects shift in every flop and is the
test enable of every clock gate (265 in each tile and 177 in the top's own
logic), so it holds every gate open and every flop is clocked in every shift
cycle. Tile t carries chains 4t to 4t + 3 on ``scan_in`` and ``scan_out`` bits
of the same numbers. The chains are stitched by location, so their order is
written by the flow to ``scan_chains.tsv`` in each level's build folder. The
spare flops are stitched with the other flops of their level (section Spare
cells), and the lengths below count them.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops each, clean-9
   * - 0 to 63 (four a tile)
     - ``clk``
     - 890 (4 spare flops)
   * - 64, 65, 66
     - ``clk``
     - 823, 823, 823 (6, 3, 4 spare flops)
   * - 67
     - ``cfg_clk``
     - 90 (1 spare flop)

The block has 59,519 flops on its chains in clean-9, 59,429 on ``clk`` and 90
on ``cfg_clk`` (59,454 in release 2.1.1). ASAP7's scan flop has only an
inverted output, so a chain inverts the data at every flop. Shift runs at
100 MHz. In clean-9 a gate-level shift of every chain passes with no wrong bit
(own check, ``make checks``).

Spare cells
-----------

Both levels contain spare cells for later logic fixes: 16 groups in each tile
and 14 in the top's spine, each of two NAND2, two NOR2 and two inverter cells,
a buffer, an AOI21, an OAI21, an XOR2, a scan flop and a tie cell. They are
fixed in place, and they are in the netlists and the GDS. The specification
(section Spare cells) gives their content and places.

In clean-9 the routed tile holds 192 spare cells (21.00 um2), and every point
of its core lies within 14.42 um of a group. The routed top holds 168 of its
own (18.37 um2), and every point of the spine lies within 20.76 um of a
group. With its sixteen tiles the block carries 3,240 spare cells. None of
them is used.

* Their inputs are tied low through the group's tie cell, and the gates'
  outputs are open, so a chip-level netlist check sees unconnected outputs on
  them. These are expected.
* Each spare flop is a clock sink of its level's tree, with its data input
  tied low, and sits on a scan chain (section Scan).
* A fix that uses spares changes only the block's wiring from V1 upward, and
  the landing pads of the V1 vias on M1. The outline, pins and abstract stay
  as they are, and the netlist, GDS, parasitics and timing views are
  delivered again.
* Each level's list of spares (group, instance, cell, place, clock, chain and
  tie net) comes with the hand-off views.

Release 2.1.1 used ten of the top's spares for ``STATUS.saturated``, and its
list marked them in a last column ``fix``. Release 3.0 has the flag in the
RTL, so all 168 spares of the top are free again and neither list has that
column.

Views
-----

``make views`` writes the hand-off views of the tile and the top into
``build/handoff``. Each level's views come from its routed database and from
the parasitics that its sign-off run extracted, so that they time the ports as
sign-off does. A ``MANIFEST`` gives every file's size and SHA-256 and the
commit that made them. Both levels' abstracts and Liberty views are then loaded
again in a fresh session, and the Liberty views are compared with the routed
levels at their ports (``make compare-views``, below).

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``NAME.gds``
     - the merged layout (the top's holds the tiles')
   * - ``NAME.lef``
     - the abstract, with the pins and the blocked layers
   * - ``NAME_SS.lib``, ``NAME_TT.lib``, ``NAME_FF.lib``
     - timing views, one session a corner, written from the SDC without its
       driving cells
   * - ``NAME.v``
     - the routed netlist (the top's instantiates ``twc_tile``, whose netlist
       is in the tile's folder)
   * - ``NAME_SS.spef``, ``NAME_TT.spef``, ``NAME_FF.spef``
     - the parasitics of the sign-off run, extracted with the kit's one set of
       extraction rules, so the three are equal
   * - ``NAME.func.sdc``, ``NAME.shift.sdc``
     - the constraints of each mode as signed off
   * - ``spares.tsv``
     - the level's spare cells as routed: group, instance, cell, lower-left
       corner in um in the level's own coordinates, clock, scan chain and tie
       net
   * - ``timing/``
     - worst setup paths at SS and hold paths at FF in each mode, and the
       paths from the input ports and to the output ports

``make views`` stops when a level's spare list is missing, because the flow
writes one for every level. The read-back fails unless each abstract and
Liberty view loads and holds the level's cell, every signal pin of the
abstract lies on the edge and layer that the floorplan gives its group, the
abstract and every Liberty view have the same pins, and every view marks its
clock pins and has clock tree, setup, hold and clock-to-output arcs. At the
tile, ``pix_data`` lies on the north edge and ``lb_data`` on the south edge on
M5, and every other pin on the west edge on M4. An abstract that has lost one
pin (``cal_valid`` at the tile, ``reg_ack`` at the top) must fail it
(``make test-check-views``). In clean-9 both levels' views pass the read-back.

Port timing of the views
~~~~~~~~~~~~~~~~~~~~~~~~

Each level is timed in ``func`` at SS, TT and FF, one session a corner, on its
routed database with sign-off's parasitics and its own SDC. For every port we
take the worst path with the port rising and with it falling:

* at an input, the setup and the hold constraint against the clock edge at
  the clock pin,
* at an output, the longest and the shortest delay from that clock edge.

The Liberty view of the same corner is read at the same clock slew, port slew
and output load (3 fF at the tile and 4 fF at the top, from the SDC). The
SDC's driving cell delays the clock at the clock pin, and that delay is taken
off the routed values, since the parent times its own driver. Each port
group's worst value is listed in ``build/checks/views/NAME_ports.tsv``, and
every port and edge in ``NAME_port_bits.tsv``.

The comparison fails when the view and the routed level differ by more than
5 ps at any port, edge and corner. That is above the residual of the method
itself (3.95 ps at the top in clean-9, where view and routed level share their
parasitics) and far below what a view from another extraction or another
corner shows. On the views of clean-6, the tile's FF view given as its SS
view differs by up to 185 ps (``make test-compare-views``).

Measured on the views of clean-9, where none of the 1,728 checks at the tile
and 14,544 at the top lies outside 5 ps. A difference is the view's value less
the routed one. A positive difference is on the safe side for setup, hold and
the longest delay, and a negative one for the shortest delay.

.. list-table::
   :header-rows: 1

   * - level
     - corner
     - largest difference
     - at
     - checks
   * - tile
     - SS
     - +0.44 ps
     - ``lb_data[27]`` longest delay, falling
     - 576
   * - tile
     - TT
     - +0.38 ps
     - ``scan_out[1]`` longest delay, falling
     - 576
   * - tile
     - FF
     - +0.24 ps
     - ``scan_out[1]`` longest delay, falling
     - 576
   * - top
     - SS
     - -3.95 ps
     - ``scan_out[48]`` shortest delay, rising
     - 4,848
   * - top
     - TT
     - -2.61 ps
     - ``scan_out[48]`` shortest delay, rising
     - 4,848
   * - top
     - FF
     - -2.19 ps
     - ``scan_out[48]`` shortest delay, rising
     - 4,848

The table comes from clean-9, where the comparison read a view's output
arcs at the SDC's 4 fF alone. A parent timer adds the view pin's own
capacitance, which is the block's wire behind the pin (5.85 fF on the
derivative's ``reg_rdata[30]``), so the comparison now adds it as well. It
found the derivative's views 17.8 ps off without it. On release 3.0's layout
rebuilt in main's build, the largest difference is then +1.03 ps at the top
and +0.69 ps at the tile, and the tile's FF view given as its SS view still
fails, by 188 ps.

Setup and hold at the inputs agree within 0.33 ps at the tile and 0.31 ps at
the top (``pix_data[383]`` hold at SS). The longest delays at the top's
outputs read up to 3.2 ps short (``scan_out[48]`` at SS). In release 2.1.1
(clean-8) the largest differences at SS were -1.29 ps at the tile and
-4.48 ps at the top. The differences we found, and what they come from:

* Extraction. On release 1.1 (clean-5), views written on the router's own
  extraction read the top's ports up to 17.2 ps off (``scan_in[64]`` setup
  at SS) and its longest output delays up to 16.7 ps short, with 10,474 of
  14,544 checks outside 5 ps. The tile stayed within 4.9 ps (``rst_n`` setup
  at SS). Timed on that same extraction, the routed levels agreed with those
  views within 1.4 ps at the tile and 4.0 ps at the top, so the views now take
  the sign-off run's parasitics. This trial was not repeated after clean-5.
* Derates. The views' clock-to-output arcs carry no on-chip-variation derate,
  while their setup and hold arcs hold the level's own 5%. A parent derates
  the clock-to-output arcs as cell delays, so in clean-9 the tile view's
  379 ps from ``clk`` to ``scan_out[0]`` (SS, falling) counts as 398 ps at
  the top, as on the routed tile. The comparison therefore applies the SDC's
  cell-delay derates (0.95 early, 1.05 late) to the views' delay arcs.
  Without them the tile's clock-to-output would differ by up to 19 ps at SS.
  The chip must derate ``twc_top``'s arcs as cell delays and must not derate
  its setup and hold arcs again.
* Driving cell. The views count from the clock pin. In the SDC a BUFx4 drives
  ``clk``, which in clean-9 arrives at the pin 5.8 ps (early) to 7.5 ps
  (late) after the edge at the tile and 6.8 to 8.9 ps at the top, at SS. A
  view written from that SDC would have counted this delay into every arc.
* Table lookup. In clean-9 the top's clock pins see 23 to 26 ps of slew from
  the SDC's driver and its outputs 4 fF, both between index points of the
  views. On release 1.1 (clean-5), timed with a 40 ps ramp at the clock pins
  and 11.52 fF at the outputs, both index points of the arcs of
  ``lb_data[186]``, the top still showed 3.6 ps there, so the remaining
  difference lies in the model itself and not in the lookup. This trial was
  not repeated after clean-5.

Not checked:

* The Liberty views leave out path exceptions with ``-through`` or ``-to``,
  so they can be tighter than the block. The register port's crossing bounds
  are of that kind.
* The resets are bounded by ``set_max_delay`` in place of a clock check, so
  their setup arcs are not compared. In clean-6, read at the routed top's
  clock slews, the top's SS view held -335 to -349 ps at ``rst_n``, from the
  bound, and -5 to -11 ps at ``cfg_rst_n``, from the ``cfg_clk`` check. These
  were not read again on clean-9.
* Only ``func`` is compared, and only the worst path of each port and edge.
  The views' clock tree arcs are not compared.
* The comparison and the reports in ``timing/`` use the router's timer. On
  release 1.1 (clean-5) its data arrivals at the port checks agreed with
  OpenROAD's at SS within 0.05 ps at the tile and 0.6 ps at the top, but for
  one at 4.4 ps (``reg_req`` hold), and it read the output ports' slacks up
  to 26 ps lower at the tile and 72 ps lower at the top. These were not
  measured again. In clean-9 it reads the worst setup slack in ``func`` at SS
  3.7 ps lower than sign-off does at the tile (43.9 against 47.6 ps) and
  0.6 ps lower at the top (73.3 against 73.9 ps), and the worst hold slack at
  FF as sign-off does.
* The kit has no antenna rules, and the abstract carries no antenna data.
* The layout rule deck ran on a sample of windows in clean-9 (186 of the
  top's 930 and 36 of the tile's 49).

Derivative twc_top_8x2
----------------------

``twc_top_8x2`` is the same block for a chip that gives it a strip slot of
at most 590 um across and 160 um up under its pixel matrix. It holds release
3.0's RTL and release 3.0's routed tile, unchanged, with the sixteen tiles in
two rows of eight and the spine between them. Its ports, register map,
resets, programming sequence, port budgets, scan chains and views are those
of the sections above, and its GDS cell and LEF macro are named ``twc_top``,
as the base's are, since a chip holds one of the two. Its hand-off views are
delivered in a folder and manifest of their own. This section gives what
differs. The figures come from run strip-2, on release 3.0's RTL, unless
they name another run. In release 3.1 (clean-10) the flat insertion is
535.8 ps and the skew 79.0 ps at SS, against 509.5 and 55.4 ps below,
because the tile clock pins spread over 61 ps on routed wires.

Outline, slot and pins
~~~~~~~~~~~~~~~~~~~~~~

The die is 581.850 x 156.330 um (90,961 um2), with its origin at the lower
left corner. Tile t stands in row t / 8 (row 0 north of the spine) and in
column t % 8 (column 0 west). In the 590 x 160 um slot the block leaves
8.15 um across and 3.67 um up, so the halo of 1.08 um that we suggest around
the block fits, with 0.75 um to spare north and south. A halo of 1.84 um
north and south would not.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - placement
   * - north
     - M7
     - 480, ``pix_data[479:0]``
     - each bit straight above the tile pin that takes it, the two rows of
       tiles two M7 tracks (0.128 um) apart, 60 bits a column
   * - south
     - M7
     - 513, ``lb_data[511:0]`` and ``clk``
     - each output bit straight below the tile pin that drives it, in the
       same way; ``clk`` at x = 290.896 um, below the channel between columns
       3 and 4, about 7 um from the nearest ``lb_data`` pin on either side
   * - west
     - M6
     - 87
     - ``bx_strobe``, ``rst_n``, ``cfg_clk``, ``cfg_rst_n`` and the register
       port, at a 0.384 um pitch above and below the spine's centre line
   * - east
     - M6
     - 137
     - each tile's eight scan ports beside its tile row, the top's chains and
       ``scan_en`` beside the spine

``clk`` is the one pin that moves against the base, from the west edge on M6
to the south edge on M7. The chip must route its clock to the south edge at
the die's centre. A west pin would have lengthened the block's trunk along
the whole spine and added about 80 ps of insertion.

Clock
~~~~~

A trunk runs from the pin up the channel between columns 3 and 4 to the
spine and a tree of BUFx12f along the spine's centre line reaches the
sixteen tile clock pins, two of them from each column's node. The top's own
registers hang on their own tree behind a delay chain of four buffers, which
stands at that tree's root near the spine's centre, so the pin's net runs
about 74 um up the channel to it. The chip's clock should end at the
``clk`` pin one insertion delay before the block's registers see the edge,
as for the base.

The figures below were measured on the flat derivative in run strip-2, the
same in ``func`` and ``shift`` (own check). Sign-off puts the mean clock
arrival at the block's registers at 436.5 ps at SS, 306.6 ps at TT and
233.4 ps at FF, against 445.8, 311.1 and 235.5 ps on the first layout.

.. list-table::
   :header-rows: 1

   * - corner
     - insertion, pin to any flop
     - skew
   * - SS
     - 509.5 ps
     - 55.4 ps
   * - TT
     - 367.7 ps
     - 50.1 ps
   * - FF
     - 288.4 ps
     - 47.6 ps
   * - limit
     - 590 ps
     - 100 ps

At SS the latest flop is in tile 5, whose column the tree reaches last, and
the earliest in the calibration loop. The block's tree therefore ends
80.5 ps inside the 590 ps that the chip's trees were planned to match, 38 ps
less than the base leaves.

``scan_en`` reaches the farthest flops, at the west end, about 1 ns after the
east pin at SS. No sign-off mode times it, since ``func`` holds it at 0 and
``shift`` at 1, so the tester must let it settle for at least that long
before the next shift edge.

Power and figures
~~~~~~~~~~~~~~~~~

The grid follows the base's rules on the new outline. The chip feeds it from
M9 at a 50 um array of 16 um pads for each rail, centred on the die, 12 x 3
bumps a rail with 162 feed points on each rail in sign-off.

The top's own logic draws less than the base's, because each column's
repeaters now carry two tiles' bits instead of four (``make power-8x2``, TT).

.. list-table::
   :header-rows: 1

   * - figure
     - base top, clean-9
     - derivative, strip-2
   * - setup slack at SS, ``func`` (sign-off)
     - +73.9 ps
     - +109.4 ps
   * - hold slack at FF (sign-off)
     - +8.8 ps
     - +9.8 ps
   * - flat timing in ``func``, setup at SS and hold at FF (own check)
     - +47.6 ps, +8.8 ps
     - +47.6 ps, +9.8 ps
   * - power on the workload at TT
     - 62.62 mW
     - 61.22 mW
   * - of it, repeaters and buffers
     - 2.93 mW
     - 1.49 mW
   * - of it, the clock tree
     - 1.18 mW
     - 1.18 mW
   * - power with no hits at TT
     - 20.32 mW
     - 20.28 mW
   * - static IR drop at the top, worst rail
     - 0.82%
     - 0.93% (6.53 mV)
   * - SLVT share of the block
     - 10.8%
     - 10.65%
   * - spare cells of the top
     - 168 in 14 groups
     - 288 in 24 groups

Views
~~~~~

``make views-8x2`` writes the derivative's views into
``build/handoff_twc_top_8x2``, with the tile's views beside them and a
``MANIFEST`` of its own, which states that every view holds the cell
``twc_top``. The files follow the table of section Views, named
``twc_top_8x2.*``. In strip-2 the abstract holds 1,219 pins on a
581.85 x 156.33 um outline, the views pass the read-back, and none of the
14,544 port checks at the derivative and the 1,728 at the tile lies outside
5 ps (largest 1.93 ps, ``scan_out[65]`` longest delay at SS). Read against the
base top's pin sides, the abstract fails on ``clk`` alone
(``make test-check-views-8x2``).
