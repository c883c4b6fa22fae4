Integration notes
=================

struvite-twc is delivered as one hardened block, ``twc_top``, which holds its
sixteen ``twc_tile`` instances. The chip places it like a macro, feeds it power
on M8 and M9, and connects the pixel matrix on the north edge, the latency
buffers on the south edge and the control side on the west edge. These notes
give what the chip needs to do that. The ports, register map and ordering
rules are in the interface note. Revision 2.0 rebuilds both levels with the
damped calibration step in the RTL and with spare cells. Release 2.1 adds the
flag ``STATUS.saturated`` to the routed top of release 2.0 in the metal
layers alone, with ten of the top's spare cells, so the outline, pins,
placement, clock tree and every layer above M4 are those of release 2.0. The
measured figures below are those of release 2.0, run clean-6, unless they
are marked as the ECO'd top's. The README names the run and commit of each
release.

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
     - measured in clean-6 (workload at TT)
   * - tile
     - 1.0%
     - 0.25% on VDD, 0.22% on VSS
   * - top with its tiles
     - 2.0%
     - 1.63% on VDD and on VSS (11.4 mV)

Consumption
~~~~~~~~~~~

At TT the workload of release 2.1 draws 121.8 mW, with every pixel hit in
every crossing (run power-1, on the databases of clean-7). The sixteen tiles
take 116.2 mW (7.26 mW each) and the top's own logic 5.6 mW. Leakage is below
0.3 mW for the whole block, so the supply current follows the clock and the
hit rate.

.. list-table::
   :header-rows: 1

   * - case
     - power at TT (mW)
     - energy per crossing (nJ)
   * - one hit per crossing per pixel
     - 121.8
     - 3.04
   * - no hits, estimate
     - 78
     - 1.94
   * - no hits, all data registers held
     - 66
     - 1.63

The block draws about two thirds of its full power with no hits at all,
because more than half of each tile's power is its clock network and the
pipeline registers are clocked in every cycle. Each hit adds about 4.3 pJ.
The chip's supply should be sized for the full figure, because a burst of
hits can raise the current from the idle level within one crossing. The
idle figures are estimates from the timer's activity propagation, not from a
simulation.

Clock
-----

``clk`` enters at the west pin on the spine's centre line. A trunk runs to the
die's centre and a four-level H-tree reaches the sixteen tile clock pins. The
top's own registers hang on a tree of their own behind a delay chain that
matches their late arrival to the tiles' registers. The chip's clock tree
should end at the ``clk`` pin at the same time as it ends at the pixel matrix
and the latency buffers, since the port budgets below assume that the block's
registers see the edge one insertion delay after the pin.

The figures below were measured on the flat block in clean-6 (both levels'
netlists with sign-off's extracted SPEF, late arrivals with 5% derate, the
same in ``func`` and ``shift``).

.. list-table::
   :header-rows: 1

   * - corner
     - insertion, pin to any flop, clean-6
     - skew, clean-6
   * - SS
     - 476.5 ps
     - 31.5 ps
   * - TT
     - 345.6 ps
     - 33.3 ps
   * - FF
     - 271.6 ps
     - 35.0 ps
   * - limit
     - 590 ps
     - 100 ps

In clean-6 the block's tree ended 113.5 ps inside the 590 ps that the
pixel-matrix and latency-buffer trees were planned to match at SS, so the chip
can pad the block's branch by the difference to end all three together.
``cfg_clk`` is a separate 100 MHz clock for the register port, asynchronous to
``clk``. In clean-6 its insertion at SS was 73 to 78 ps, from sign-off's clock
arrivals at its 90 flops.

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
level (section Spare cells), and the lengths below count them.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops each, clean-6
   * - 0 to 63 (four a tile)
     - ``clk``
     - 889 (4 spare flops)
   * - 64, 65, 66
     - ``clk``
     - 822, 823, 823 (6, 3, 4 spare flops)
   * - 67
     - ``cfg_clk``
     - 90 (1 spare flop)

The block has 59,454 flops on its chains in clean-6, 59,364 on ``clk`` and 90
on ``cfg_clk``. ASAP7's scan flop has only an inverted output, so a chain
inverts the data at every flop. Shift runs at 100 MHz. In clean-6 a
gate-level shift of every chain passes (own check, ``make checks``).

Spare cells
-----------

Both levels contain spare cells for later logic fixes: 16 groups in each tile
and 14 in the top's spine, each of two NAND2, two NOR2 and two inverter cells,
a buffer, an AOI21, an OAI21, an XOR2, a scan flop and a tie cell. They are
fixed in place, and they are in the netlists and the GDS. The specification
(section Spare cells) gives their content and places.

In clean-6 the routed tile holds 192 spare cells (21.00 um2), and every point
of its core lies within 14.42 um of a group. The routed top holds 168 of its
own (18.37 um2), and every point of the spine lies within 20.76 um of a group.
With its sixteen tiles the block carries 3,240 spare cells.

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
  tie net) comes with the hand-off views. The ECO'd top's list has a last
  column ``fix``, which names the fix that uses a spare (``eco2``) and is
  ``-`` for the others.

Release 2.1 uses ten spares of the top: four cells of the ``bus_hub``
group, an AOI21, an inverter, a NOR2 and the scan flop of the
``sequencer`` group, and an inverter and an OAI21 of ``spine01``. The flop
(``spare_sequencer_sdf_0``) holds the flag. It stays on ``clk`` and on
chain 64 at its place, and its inverted output still drives the next scan
input. The used gates are no longer tied, so a chip-level netlist check sees
them driven. The other 158 spares of the top and all spares of the tiles are
unused.

Views
-----

``make views`` writes the hand-off views of the tile and the top into
``build/handoff``. The top's are those of the ECO'd top of release 2.1.1,
whose layout is that of release 2.1. Each level's views come from its routed
database and from the parasitics that its sign-off run extracted, so that they time the ports as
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
       net, and at the ECO'd top the fix that uses each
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
(``make test-check-views``).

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
itself (4.5 ps at the top in clean-6, where view and routed level share their
parasitics) and far below what a view from another extraction or another
corner shows. On the views of clean-6, the tile's FF view given as its SS
view differs by up to 185 ps (``make test-compare-views``).

Measured on release 2.0's clean build (clean-6). The views of the tile and
the ECO'd top, written in clean-7 (release 2.1) and in clean-8 (release
2.1.1), gave the same largest differences at every corner. A difference is the view's
value less the routed one. A positive difference is on the safe side for
setup, hold and the longest delay, and a negative one for the shortest delay.

.. list-table::
   :header-rows: 1

   * - level
     - corner
     - largest difference
     - at
     - checks
   * - tile
     - SS
     - -1.29 ps
     - ``lb_data[11]`` shortest delay, rising
     - 576
   * - tile
     - TT
     - -0.94 ps
     - ``lb_data[11]`` shortest delay, rising
     - 576
   * - tile
     - FF
     - -0.62 ps
     - ``lb_data[11]`` shortest delay, rising
     - 576
   * - top
     - SS
     - -4.48 ps
     - ``lb_data[150]`` shortest delay, rising
     - 4,848
   * - top
     - TT
     - -2.81 ps
     - ``lb_data[150]`` shortest delay, rising
     - 4,848
   * - top
     - FF
     - -2.32 ps
     - ``lb_data[150]`` shortest delay, rising
     - 4,848

Setup and hold at the inputs agree within 0.14 ps at the tile and 0.36 ps at
the top (``bx_strobe``). The longest delays at the top's outputs read up to
3.9 ps short (``lb_data[150]`` at SS). The differences we found, and what
they come from:

* Extraction. On release 1.1 (clean-5), views written on the router's own
  extraction read the top's ports up to 17.2 ps off (``scan_in[64]`` setup
  at SS) and its longest output delays up to 16.7 ps short, with 10,474 of
  14,544 checks outside 5 ps. The tile stayed within 4.9 ps (``rst_n`` setup
  at SS). Timed on that same extraction, the routed levels agreed with those
  views within 1.4 ps at the tile and 4.0 ps at the top, so the views now take
  the sign-off run's parasitics. This trial was not repeated on clean-6.
* Derates. The views' clock-to-output arcs carry no on-chip-variation derate,
  while their setup and hold arcs hold the level's own 5%. A parent derates
  the clock-to-output arcs as cell delays, so in clean-6 the tile view's
  358 ps from ``clk`` to ``scan_out[0]`` (SS, falling) counts as 376 ps at
  the top, as on the routed tile. The comparison therefore applies the SDC's
  cell-delay derates (0.95 early, 1.05 late) to the views' delay arcs.
  Without them the tile's clock-to-output would differ by up to 18 ps at SS
  in clean-6. The chip must derate ``twc_top``'s arcs as cell delays and
  must not derate its setup and hold arcs again.
* Driving cell. The views count from the clock pin. In the SDC a BUFx4 drives
  ``clk``, which in clean-6 arrives at the pin 3.3 ps (early) to 4.9 ps
  (late) after the edge at the tile and 6.3 to 8.4 ps at the top, at SS. A
  view written from that SDC would have counted this delay into every arc.
* Table lookup. In clean-6 the top's clock pins see 22 to 25 ps of slew from
  the SDC's driver and its outputs 4 fF, both between index points of the
  views. On release 1.1 (clean-5), timed with a 40 ps ramp at the clock pins
  and 11.52 fF at the outputs, both index points of the arcs of
  ``lb_data[186]``, the top still showed 3.6 ps there, so the remaining
  difference lies in the model itself and not in the lookup. This trial was
  not repeated on clean-6.

Not checked:

* The Liberty views leave out path exceptions with ``-through`` or ``-to``,
  so they can be tighter than the block. The register port's crossing bounds
  are of that kind.
* The resets are bounded by ``set_max_delay`` in place of a clock check, so
  their setup arcs are not compared. In clean-6, read at the routed top's
  clock slews, the top's SS view holds -335 to -349 ps at ``rst_n``, from the
  bound, and -5 to -11 ps at ``cfg_rst_n``, from the ``cfg_clk`` check.
* Only ``func`` is compared, and only the worst path of each port and edge.
  The views' clock tree arcs are not compared.
* The comparison and the reports in ``timing/`` use the router's timer. On
  release 1.1 (clean-5) its data arrivals at the port checks agreed with
  OpenROAD's at SS within 0.05 ps at the tile and 0.6 ps at the top, but for
  one at 4.4 ps (``reg_req`` hold), and it read the output ports' slacks up
  to 26 ps lower at the tile and 72 ps lower at the top. These were not
  measured again on clean-6. In clean-6 it reads the tile's worst internal
  path at SS 0.5 ps slower than sign-off does (27.8 against 28.3 ps of
  slack).
* The kit has no antenna rules, and the abstract carries no antenna data.
* The layout rule deck ran on a sample of windows in clean-6 (186 of the
  top's 930 and 36 of the tile's 49).
