Integration notes
=================

struvite-twc is delivered as one hardened block, ``twc_top``, which holds its
sixteen ``twc_tile`` instances. The chip places it like a macro, feeds it power
on M8 and M9, and connects the pixel matrix on the north edge, the latency
buffers on the south edge and the control side on the west edge. These notes
give what the chip needs to do that. The ports, register map and ordering
rules are in the interface note. Revision 2.0 rebuilds both levels with the
damped calibration step in the RTL and with spare cells. Until it is signed
off, the measured figures below are those of release 1.1 (run clean-5), and
each is marked so. The README names the run and commit of each release.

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
the supply pins on M1, M2, M8 and M9. The chip's grid joins the block at the M9
straps. We suggest a halo of 1.08 um around the block, as the block leaves
around each tile, so that the chip's cells do not crowd its edge pins.

Power
-----

The block's grid has rails on M1 and M2, straps on M5 inside each tile and in
the channels, M8 straps of 0.6 um at a 5.4 um pitch and M9 straps of 0.8 um at
a 10.8 um pitch. The chip feeds it from M9. Sign-off modelled the chip's bumps
as a 50 um array of 16 um pads on M9 for each rail (36 bumps a rail, 180 feed
points on VDD and 144 on VSS). A sparser feed raises the drop.

The static IR-drop limit of 3% a rail is shared between the levels: 1.0% for a
tile and 2.0% for the top, since their drops add.

.. list-table::
   :header-rows: 1

   * - level
     - share of the limit
     - measured in release 1.1 (workload at TT)
   * - tile
     - 1.0%
     - 0.28%
   * - top with its tiles
     - 2.0%
     - 1.60% (11.2 mV)

In release 1.1 the workload drew 119.1 mW at TT (7.10 mW in each tile), with
every pixel of every tile hit in every crossing.

Clock
-----

``clk`` enters at the west pin on the spine's centre line. A trunk runs to the
die's centre and a four-level H-tree reaches the sixteen tile clock pins. The
top's own registers hang on a tree of their own behind a delay chain that
matches their late arrival to the tiles' registers. The chip's clock tree
should end at the ``clk`` pin at the same time as it ends at the pixel matrix
and the latency buffers, since the port budgets below assume that the block's
registers see the edge one insertion delay after the pin.

The figures below were measured on the flat block of release 1.1 (both
levels' netlists with sign-off's extracted SPEF, late arrivals with 5% derate,
the same in ``func`` and ``shift``).

.. list-table::
   :header-rows: 1

   * - corner
     - insertion, pin to any flop, release 1.1
     - skew, release 1.1
   * - SS
     - 495.9 ps
     - 28.1 ps
   * - TT
     - 356.0 ps
     - 33.6 ps
   * - FF
     - 277.3 ps
     - 36.6 ps
   * - limit
     - 590 ps
     - 100 ps

In release 1.1 the block's tree ended 94 ps inside the 590 ps that the
pixel-matrix and latency-buffer trees were planned to match at SS, so the chip
can pad the block's branch by the difference to end all three together.
``cfg_clk`` is a separate 100 MHz clock for the register port, asynchronous to
``clk``, with about 80 ps of insertion at SS in release 1.1.

Port timing
-----------

The block was closed to these budgets, each counted from the mean clock arrival
at the block's registers. The SDC takes that reference from the sign-off
command's SDC helpers (``at_mean_arrival``), which the SDC sources.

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

In ``func``, ``scan_en`` must be held at 0. In ``shift`` (100 MHz on both
clocks), ``scan_en`` is held at 1, every functional port is treated as
changing at half the shift period. Each input is assumed to be driven by a BUFx4 and each output to see 4 fF.

Resets and programming
----------------------

Both resets are active low and asserted asynchronously. ``rst_n`` must stay
low for at least 16 ``clk`` cycles and ``cfg_rst_n`` for at least 4 ``cfg_clk``
cycles, with both clocks running. Coefficients and thresholds are not reset,
so after power-up every pixel's offset, slopes and intercepts and every tile's
thresholds must be written through the register port before the first
crossing whose hits are used. The sequence is:

#. Assert both resets with both clocks running, and release them.
#. Write each tile's thresholds and each pixel's coefficient words through
   ``reg_req``, ``reg_we``, ``reg_addr`` and ``reg_wdata``, waiting for
   ``reg_ack`` on each access.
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

Scan
----

The block has 68 scan chains, all shifted by ``clk`` except chain 67, which
holds the ``cfg_clk`` flops. ``scan_en`` selects shift in every flop and holds
every clock gate open. Tile t carries chains 4t to 4t + 3 on ``scan_in`` and
``scan_out`` bits of the same numbers. The chains are stitched by location, so
their order is written by the flow to ``scan_chains.tsv`` in each level's
build folder. The spare flops are stitched with the other flops of their
level, so revision 2.0 adds four to each tile chain, 13 to chains 64 to 66
and one to chain 67 (section Spare cells). The lengths below are those of
release 1.1, without spares.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops each, release 1.1
   * - 0 to 63 (four a tile)
     - ``clk``
     - 885
   * - 64, 65, 66
     - ``clk``
     - 819, 818, 818
   * - 67
     - ``cfg_clk``
     - 89

ASAP7's scan flop has only an inverted output, so a chain inverts the data at
every flop. Shift runs at 100 MHz. A gate-level shift of every chain passes
(own check, ``make checks``).

Spare cells
-----------

Both levels contain spare cells for later logic fixes: 16 groups in each tile
and 14 in the top's spine, each of two NAND2, two NOR2 and two inverter cells,
a buffer, an AOI21, an OAI21, an XOR2, a scan flop and a tie cell. They are
fixed in place, and they are in the netlists and the GDS. The specification
(section Spare cells) gives their content and places.

* Their inputs are tied low through the group's tie cell, and the gates'
  outputs are open, so a chip-level netlist check sees unconnected outputs on
  them. These are expected.
* Each spare flop is a clock sink of its level's tree, with its data input
  tied low, and sits on a scan chain (section Scan).
* A fix that uses spares changes only the block's wiring from V1 upward. The
  outline, pins and abstract stay as they are, and the netlist, GDS,
  parasitics and timing views are delivered again.
* Each level's list of spares (group, instance, cell, place, clock, chain and
  tie net) comes with the hand-off views.

Views
-----

``make views`` writes the hand-off views of both levels from the routed
databases into ``build/handoff``: the tile of release 1.0, which release 1.1
reuses unchanged, and the top with the ECO of release 1.1 (``make release-1.0``
writes the released top's instead), with a ``MANIFEST`` of every file's size and
SHA-256 and the commit that made them, and then loads the top's abstract and
Liberty views again in a fresh session.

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
     - parasitics extracted with the kit's one set of extraction rules, so the
       three are equal
   * - ``NAME.func.sdc``, ``NAME.shift.sdc``
     - the constraints of each mode as signed off
   * - ``timing/``
     - worst setup paths at SS and hold paths at FF in each mode, and the
       paths from the input ports and to the output ports

Not checked by the block's sign-off:

* The Liberty views leave out path exceptions with ``-through`` or ``-to``,
  so they can be tighter than the block. The register port's crossing bounds
  and the reset bounds are of that kind.
* The views were read back for the top only, and compared with the flat
  timing only through the figures above.
* The kit has no antenna rules, and the abstract carries no antenna data.
* The layout rule deck ran on a sample of windows (186 of the top's 930).
