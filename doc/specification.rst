struvite-twc specification
==========================

struvite-twc corrects the time walk of every hit from a 256-pixel LGAD timing
layer before the hits reach the latency buffers. It is built as sixteen
identical hardened tiles, each serving one group of 16 pixels, and a top that
holds the register port, the slot sequencer and the calibration loop. The kit is
ASAP7. Setup is signed off at SS (0.63 V, 100 C) and hold at FF. The core clock
runs at 1.122 GHz, 28 times the 40.079 MHz bunch-crossing clock, so the period is
0.891 ns. There are no macros: every coefficient, histogram bin and pipeline
stage is a flip-flop.

The ports, registers and the order of requests that meet are defined in the
interface note (Interface). This document defines the arithmetic, the structure
and the physical plan.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - planned cells
   * - tile
     - ``twc_tile``
     - 16, tile t = 4 x row + column, row 0 north, column 0 west
     - about 20,000
   * - top
     - ``twc_top``
     - 1
     - about 12,000 of its own

The clocks are ``clk`` and ``cfg_clk``, the resets ``rst_n`` and ``cfg_rst_n``
(active low), and the modes ``func`` (``scan_en`` = 0, ``clk`` 0.891 ns,
``cfg_clk`` 10 ns) and ``shift`` (``scan_en`` = 1, both clocks 10 ns).

The number of TOT bins per pixel is ``NUM_TOT_BINS`` in ``twc_pkg``, which both
levels read, so the hardened tile is instantiated with no parameter override.
There are ``NUM_TOT_BINS`` - 1 thresholds per tile. The value is set in section
"Size".

Corrected time
--------------

For a hit of pixel p with TOA code ``toa`` (10 bits), TOT code ``tot`` (9 bits)
and calibration code ``code`` (10 bits), with the pixel's offset ``off`` (signed
13 bits, ps), and for TOT bin b its slope ``slope`` (signed 9 bits, 8 fraction
bits) and intercept ``icpt`` (signed 12 bits, ps), and the tile's thresholds
``thr[k]`` (unsigned 16 bits, ps):

1. Bin width ``w`` = floor(3,200,000 / ``code``), which is 3125 ps over the code
   with 10 fraction bits, truncated. ``w`` has 22 bits. For ``code`` = 0 it is
   all ones (4,194,303), the natural result of the divider, and the output word's
   flag "calibration code zero" is set.
2. ``toa_ps`` = ``toa`` x ``w`` (unsigned, 32 bits, 10 fraction bits) and
   ``tot_ps`` = ``tot`` x ``w`` (unsigned, 31 bits, 10 fraction bits).
3. The TOT bin b is the number of thresholds k with floor(``tot_ps`` / 1024) >=
   ``thr[k]``. Unsorted or equal thresholds still give a defined bin.
4. ``walk`` = ``slope`` x ``tot_ps`` + ``icpt`` x 2^18, at 18 fraction bits.
5. ``t`` = ``toa_ps`` x 2^8 - ``off`` x 2^18 - ``walk``, at 18 fraction bits. Its
   magnitude stays below 2^41, so 44-bit two's complement holds it exactly.
6. ``r`` = floor((``t`` + 2^17) / 2^18), the one rounding (half up).
7. The corrected time is ``r`` clamped to -16,384 and +16,383. The flag "time
   saturated" is set when the clamp changed ``r``.

The output word packs the hit flag, the pixel index, the corrected time, the
TOT code and three flags (Interface, section "Output words").

Tile datapath
-------------

A tile takes one word per cycle and returns one word per cycle, exactly 28
cycles later. Rank 0 is the tile's input register and rank 28 its output
register, which drives ``lb_data`` directly. The slot arrives with the word on
``seq_slot`` (0 to 27, or 31 while the top is unaligned), so the tile never
counts slots. A word is a hit when its hit flag is 1 and ``seq_slot`` is below 16.

.. list-table::
   :header-rows: 1

   * - ranks
     - work
   * - 0
     - input register (word, slot)
   * - 1 to 8
     - reciprocal, 22 quotient bits by restoring subtract-and-select
   * - 9 to 10
     - ``toa`` x ``w`` and ``tot`` x ``w``, and beside them the 16-to-1 pixel
       pre-select of the slope, intercept and offset words
   * - 11 to 12
     - bin compare and bin select, then ``walk``
   * - 13
     - ``t``, rounding, saturation and packing
   * - 14 to 28
     - delay line, with the calibration tap loaded at rank 15

The arithmetic ranks stay packed: every arithmetic rank's worst incoming path
must use at least 55% of the period (490 ps from the clock edge) after routing,
and no more than the setup budget. Unused cycles go to the delay line, where the
word is narrowest. Boundaries between ranks may move to meet timing. The tap
rank and the total latency may not.

Reciprocal
   The dividend is the constant 3,200,000 (22 bits). Step j (1 to 22) shifts the
   partial remainder left, brings in dividend bit 22 - j, and subtracts the code
   when the result is not below it. For j up to 10 the partial remainder has only
   j bits, so these steps are narrow and the first two ranks take all ten of them
   with the first full-width step. The twelve full-width steps (11-bit compare
   and select) go about two to a rank, since one costs 210 to 290 ps in LVT at SS.

Scaling and walk
   Both products are kept at full width. The walk product ``slope`` x ``tot_ps``
   is signed (9 by 31 bits). Nothing is rounded before step 6.

Coefficient store
   Each tile holds one offset word per pixel, one slope and one intercept word
   per pixel and TOT bin, and ``NUM_TOT_BINS`` - 1 thresholds, each word behind
   its own clock gate. With 5 bins that is 1,952 flops and 180 gates. The read
   mux is split so that no select net spans the whole table in one cycle: the
   16-to-1 pixel select of all bins' slope and intercept words is registered one
   rank ahead of the bin select, and the registered pixel select is replicated
   for each group of bins.

Output and delay line
   The packed word is 0 whenever it is not a hit, so no output bit is ever
   undefined or constant. Only the hit flag of each rank is reset. The data bits
   of the delay line are not reset, so the output register takes 0 when the hit
   flag at its input is 0.

Tile bus slave
   The tile registers ``csr_sel``, ``csr_we``, ``csr_addr`` and ``csr_wdata`` at
   its input. A write enables exactly one word's clock gate in the next cycle. A
   read selects the word in two registered mux levels, so ``csr_rdata`` is loaded
   three edges after the top's bus register (Interface, section "Tile bus").

Calibration tap
   The tap compares the hit's pixel with the registered ``cal_pixel`` and
   ``cal_select`` and loads ``cal_valid``, ``cal_bin`` and ``cal_time`` at rank 15.

Top
---

Slot sequencer
   ``bx_strobe`` is sampled by a register next to its west pin. A counter modulo
   28 at the spine's west end loads 0 at the edge after the sampled strobe, and a
   copy of the count is registered for each tile and drives that tile's
   ``seq_slot``. The strobe therefore reaches the tiles' rank 0 three cycles
   later, which is why the strobe leads pixel 0 by three cycles (Interface,
   section "Bunch-crossing strobe"). A strobe is due when the counter is at 27.
   Until the first strobe after a core reset every copy holds 31 (idle).

Register port
   The front end in the ``cfg_clk`` domain (about 150 flops, at the spine's west
   end) accepts a request when idle, holds the write flag, address and data, and
   raises the request level. The core side synchronises the level, performs the
   access through the arbiter, holds the read data and raises the acknowledge
   level. The front end synchronises that, captures the read data, drives
   ``reg_ack`` for one cycle and drops the request level. The core drops the
   acknowledge level when it sees the request level low, and the front end returns
   to idle when it sees the acknowledge level low. The core does not take a
   request while it is in reset, so the access waits.

   The handshake holds for any access time and any order of the resets:

   * The core acknowledges only the access that it took. A request level that
     falls during the access (``request_dropped``) belongs to a front end that
     was reset, so the access ends without an acknowledge, and a level that is
     high again is taken afresh.
   * The acknowledge level falls only after the request level has, in a core
     reset too, and the core takes no request while its acknowledge is high. A
     core reset therefore never drops an acknowledge that the front end may be
     sampling, nor restarts the access that it ends, so ``read_data`` cannot
     change within the crossing's window.
   * The core takes no request while it sees ``cfg_rst_n`` low through a
     two-flop synchroniser in the ``clk`` domain (``front_end_ready``). The
     front end's own reset acts only at the third ``cfg_clk`` edge, so without
     it a core that leaves reset first would act on the front end's power-up
     request level and held words.

   Outside the resets an access is bounded by the tile bus. From the
   ``cfg_clk`` edge that accepts the request, the request synchroniser takes up
   to 3 ``clk`` edges (one for metastability), taking the request 1, an
   intercept read-modify-write that holds the bus up to 14 (read at b one edge
   after its grant, write at b + 6, done at b + 11, bus free at b + 13), the
   hand-over to the port 2, a tile access 5 (read data at b + 4, release at
   b + 5) and the acknowledge 1, so the acknowledge level rises within 26
   ``clk`` cycles. The front end then takes up to 3 ``cfg_clk`` edges to see it
   and one more to drive ``reg_ack``. The interface note gives 30 ``clk``
   cycles plus 4 ``cfg_clk`` cycles (67 ns) as the bound that a master can rely
   on.

Tile bus hub and arbiter
   One arbiter owns the tile bus and the top's registers. Its clients are the
   register port and the calibration loop's intercept read-modify-write. The bus
   is registered and has a fixed latency (Interface, section "Tile bus"). The
   top ORs the sixteen ``csr_rdata`` words into one register.

Calibration loop
   The tap words of the sixteen tiles are ORed into the top's tap register. The
   next register holds the residual's histogram address (TOT bin and residual
   bin). The histograms are ``NUM_TOT_BINS`` x 32 counters of 12 bits (160 with
   5 bins), each behind its own clock gate, with one read, increment and write
   path that takes one tap hit every cycle and serves the median scan. The
   register port has a 160-to-1 read of its own, loaded in the cycle after its
   request, so tap hits never hold it off. The selected pixel hits once a
   crossing in normal traffic, and every cycle while the strobe is held high.
   The count is at most 4,095, so no bin can overflow. The update scans one bin
   a cycle for each TOT bin, then performs the intercept's read-modify-write over
   the tile bus, holding the bus from the read to the write.

Damped step
   The full step 4 x (m - 16) lies between -64 and +60 ps. The damped step is
   its magnitude shifted right by ``step_shift`` with the sign put back, which
   divides by 1, 2, 4 or 8 and rounds toward zero (an arithmetic shift would
   round -12 ps at a divisor of 8 to -2 ps, not -1 ps). It is added to the
   intercept that the read returned, and the sum is saturated to 12 bits as
   before. The field is read straight from ``CAL_CONTROL``. It cannot change
   during a collection or an update without a write of ``CAL_CONTROL``, which
   clears the histograms and cancels the update, and a port write waits for a
   read-modify-write that holds the bus. With ``step_shift`` at 0 the loop
   behaves exactly as in release 1.0.

Ignored taps after a clear
   A clear happens at the edge that completes the clearing write (for a tile
   word, the edge b + 4 at which the top loads the bus's read data, after the word
   has changed at b + 2), or at the end of an update. The latest state change that a clear stands for is a
   coefficient word, which changes two edges after its bus access, so at or before
   the clear's edge c. A hit loaded into rank 0 before that edge may have read the old word. It
   reaches the tile's tap register at most at edge c + 1 + 15 and the top's tap
   register at c + 17. A new pixel or tile selection reaches the tile's tap
   register at c + 2. So tap hits that reach the top's tap register at edges c + 1
   to c + 24 are not counted, which covers 17 cycles with 7 to spare for a return
   register. Hits already between the tap register and the histograms at the
   clear are dropped as well.

Saturation flag
   ``u_calibration`` raises ``saturated_set`` for one cycle when the read data
   of an intercept read-modify-write is valid (state ``CAL_RMW_READ`` with
   ``bus_done``) and the top two bits of the 13-bit sum differ, which is the
   condition that selects -2048 or +2047 for the write back. The flag is the
   register ``u_reg_core.saturated``, loaded at the same edge as
   ``intercept_write``. The register core clears it on the core reset and at
   the release edge of a ``STATUS`` write with ``access_wdata[4]`` at 1, the
   edge at which ``strobe_error`` is cleared. The set and the clear cannot
   meet (Interface, section "Requests that meet"), so the order of the two
   branches in the RTL has no effect, and the assertion
   ``no_saturated_set_with_clear`` checks that they never coincide. The flag
   reads as bit 4 of ``STATUS`` and is new in release 2.1.

Clocks
------

``clk`` enters on the west edge on the spine's centre line and runs to the
centre of the die, where an H-tree reaches the sixteen tile clock pins. The top's
own flops are clocked late enough to match the tiles' internal insertion delay.
The limit is 590 ps from the pin to any flop with 100 ps of skew, and we plan
about 300 ps for the trunk and H-tree and about 180 ps inside a tile. ``cfg_clk``
clocks only the register-port front end.

The top's own flops hang on a tree of their own behind a chain of buffers at
the clock pin. The chain is sized on late arrivals at SS with the SDC's derates,
as the skew is judged. The tiles' registers lie behind their clock pins by the
min and max clock tree delays of the tile's SS view, looked up at the pin's
slew. The chain grows in BUFx4 steps of about 33 ps until the middle of the
spine's arrivals passes the middle of the tiles', and its last buffer then
takes whichever of nine buffer masters brings the two closest. Global routing
tunes that buffer again on routed wires. What remains of the skew is mostly the
spread inside a tile (about 30 ps) and inside the spine's own tree (about 25 ps).

Each rank has 891 ps. Less 27 ps of setup uncertainty, about 25 ps of local skew,
about 35 ps of setup, 112 ps of clock-to-output for an RVT scan flop at SS and 5%
derate, about 650 ps are left for logic. The stage-balance floor of 490 ps from
the clock edge leaves at least about 380 ps of logic in each arithmetic rank.

Flops and clock buffers are RVT, logic is LVT, and SLVT is used where a path
needs it, at most 28% of the cells.

Resets
------

Both resets are synchronised in their own domain by two flops and then act
synchronously, because ASAP7's scan flops have no asynchronous reset. The core
reset reaches the tiles through a registered tree. Its first register
(``centre_rst_n``) drives one register per tile, placed beside the tile's
column, and one for the top's own logic, so the tiles and the top leave reset
at the same edge. The first register is placed beside the synchroniser at the
west pins, not at the spine's centre. On the routed top of release 1.1 it lies
at x = 4.27 um, and its longest branch, to tile 15, has 355 ps of setup slack
at SS. Only control registers and hit flags are reset.
Coefficients, thresholds and datapath registers are not. The minimum lengths (16
``clk`` cycles and 4 ``cfg_clk`` cycles) cover the synchroniser, the tree, the
tile's pipeline flags and the handshake levels with margin. The front end's
reset acts at the third ``cfg_clk`` edge after ``cfg_rst_n`` falls, so with 4
cycles it has acted before the pin rises. The core sees ``cfg_rst_n`` through a
synchroniser of its own and takes no request while it is low, so the two
resets may be released in either order, and the handshake rests on no access
time.

The register-port reset alone leaves every top register as it is, the sticky
flags ``STATUS.strobe_error`` and ``STATUS.saturated`` among them, because they
live in the core domain.

Scan
----

Full scan uses four chains in every tile and four in the top, 68 in all (tile t
on bits 4t to 4t + 3, the top on 64 to 67). Top chain 67 holds the ``cfg_clk``
flops alone, so no chain changes clock. Every clock gate's test enable is
``scan_en``. No chain ends on a synchroniser's first stage. The RTL declares the
scan ports and ties the scan outputs to 0. Flops are swapped for scan flops after
the floorplan and stitched by location after a first global placement, the
spare flops with them (section Spare cells).

Floorplan
---------

.. code-block:: text

                    north: pix_data, each tile's 30 bits above its column
       +-----------------------------------------------------+
       |  T0        T1        T2        T3                   |
       |  T4        T5        T6        T7                   |
  west |=========== spine: top logic, clock root ============| east
       |  T8        T9        T10       T11                  | scan_*
       |  T12       T13       T14       T15                  |
       +-----------------------------------------------------+
                    south: lb_data, each tile's 32 bits below its column

* The tiles form a 4 x 4 array, all in the same orientation. Plain channels
  between tiles are at most 12 um wide and hold only repeaters, clock buffers and
  power.
* The spine between tile rows 1 and 2 holds the top's logic. The register-port
  front end and the sequencer sit at its west end beside their pins, and the
  calibration loop, the tile-bus hub and the clock root sit at its centre.
* Utilisation is 58% in the tiles, measured on the routed tile (cells, clock
  tree, repair buffers and taps over the core). The outline is fixed at RTL
  freeze from the measured growth.
* Pixel words flow north to south. Inputs and outputs cross other tiles on M6
  and M7, with repeaters in the channels and the spine.
* Tiles route on M1 to M5. The top routes up to M7 and uses M8 and M9 for power,
  which land on the tiles' M5 straps through via stacks.
* Static IR drop is shared as 1.0% in a tile and 2.0% at the top, so their sum
  meets 3% per rail.

The outlines follow from the routed tile and from the top's own area.

.. list-table::
   :header-rows: 1

   * - item
     - size
     - derivation
   * - tile core
     - 61.29 x 61.29 um
     - 2,010 um2 of scan netlist, grown 8% through port buffers, clock tree,
       hold repair and taps, at 58%, rounded up to whole rows and sites
   * - tile die
     - 63.45 x 63.45 um
     - the core and 1.08 um for the pins on every side
   * - channels
     - 8.26 um wide, 9.99 um tall
     - tile origins on the top's 2.16 x 0.432 um track grid, so that every
       tile pin lands on a routing track
   * - spine
     - 14.31 um tall
     - the top's own cells at about 38% of the spine, which leaves room for
       the repeaters of the buses that cross it
   * - top die
     - 295.0 x 305.37 um
     - four tiles and three channels across, four tiles, two channels and the
       spine down, and the edge strips for the pins and their repeaters

Spare cells
-----------

Both levels carry spare cells, so that a small logic fix can be made on the
routed layout by rewiring alone. The spares are placed in groups, and each
group holds the same cells: two-input NAND and NOR gates, inverters, a
buffer, an AOI21 and an OAI21 gate, an XOR2 gate, one scan flop and a tie
cell for the group's inputs. That serves a fix of a few gates and one register
near a group. A change as large as that of release 1.1 (177 cells) still needs
new cells and a new placement (section Functional ECO).

The kinds are fixed. We took the drive strengths and flavours from the logic
that is most likely to change, in the routed netlists of release 1.1 (run
clean-5). From the data input of each register below, or the enable of each
clock gate, we traced the fan-in cone four levels back, stopping at flops,
ports and tile pins, and counted the cells by kind, drive and flavour (L, SL
and R for LVT, SLVT and RVT).

* In the tile, the tile bus, the write enables of the coefficient and
  threshold words, and the output word register (129 flops and 180 clock
  gates, 1,198 cells in their cones).
* At the top, the register core, the calibration loop without its 1,920
  histogram counters, and the tile bus hub (427 flops and 160 clock gates,
  2,767 cells in their cones).

.. list-table::
   :header-rows: 1

   * - kind
     - found in the tile's cones
     - found in the top's cones
   * - NAND2
     - x1 L 14
     - x1 L 23, x1 SL 2, x2 L 1
   * - NOR2
     - x1 L 136
     - x1 L 76, x1 SL 10, x2 L and SL 6
   * - INV
     - x1 L 75, larger 21
     - x1 L 430, x1 SL 375, larger 81
   * - BUF
     - x4 L 58, x2 L 55, others 9
     - x2 L 431, others 15
   * - AOI21
     - x1 L 1
     - x1 L 23, x1 SL 8
   * - OAI21
     - none
     - x1 L 13, x1 SL 7
   * - XOR2
     - none (x2 L 70, x1 L 27 and x2 SL 4 in the whole tile)
     - x1 L 15, x2 L 6, x2 SL 2
   * - scan flop
     - SDFHx1 R 124 of 129
     - SDFHx1 R 392 of 427
   * - flavour of all traced cells
     - LVT 99.3%, SLVT the rest
     - LVT 79.2%, SLVT the rest

We chose one group for both levels:

* Every gate is LVT, as nearly all of the traced logic is.
* The dont-use list bars the ``*xp*`` and ``*x1p*`` cells, which leaves x1 as
  the smallest NAND2, NOR2, INV, AOI21 and OAI21. It is also the drive that
  the traced logic uses most.
* BUFx2 is the common buffer at the top (431 of 446 in the cones) and in the
  whole tile (444 of 823). The tile's cones hold about as many BUFx4 (58) as
  BUFx2 (55).
* XOR2x2 takes the place of the XOR2x1 first planned. In this kit it is the
  smaller cell (0.160 against 0.175 um2), with lower input capacitance (0.88
  to 0.94 fF against 1.47 fF in LVT at SS) and twice the drive, and the tile
  uses it most. It can stand in for each XOR2x1 of the top's cones.
* The flop is the RVT SDFHx1, as for nearly all traced registers. The
  register port's front end differs: its 87 flops leave placement as SDFHx1
  and are sized up to SDFHx4 by the repair in the clock-tree stage, which
  the spares are kept from. The reg_port group holds an SDFHx1 as well.
* The tie is TIELOx1 in LVT, the tie that synthesis already places behind
  the tied scan outputs. The RVT tie is on the dont-use list with every other
  RVT logic cell.

.. list-table::
   :header-rows: 1

   * - cell
     - count
     - area each (um2)
     - flavour
   * - ``NAND2x1``
     - 2
     - 0.08748
     - LVT
   * - ``NOR2x1``
     - 2
     - 0.08748
     - LVT
   * - ``INVx1``
     - 2
     - 0.04374
     - LVT
   * - ``BUFx2``
     - 1
     - 0.07290
     - LVT
   * - ``AOI21x1``
     - 1
     - 0.11664
     - LVT
   * - ``OAI21x1``
     - 1
     - 0.11664
     - LVT
   * - ``XOR2x2``
     - 1
     - 0.16038
     - LVT
   * - ``SDFHx1``
     - 1
     - 0.36450
     - RVT
   * - ``TIELOx1``
     - 1
     - 0.04374
     - LVT
   * - group
     - 12
     - 1.31220 in all
     -

A group takes 90 sites, 4.86 um of row. Its content is the setting
``spare_group_cells`` of each level, so that it can change without a change
to the scripts.

.. list-table::
   :header-rows: 1

   * - figure
     - tile
     - top
   * - groups
     - 16 on a 4 x 4 grid
     - 14, ten along the spine and four named
   * - spare cells and their area
     - 192, 21.0 um2
     - 168, 18.4 um2
   * - cell area of release 1.1, without taps
     - 2,161.8 um2
     - 1,992.5 um2 of the top's own cells
   * - spares' share of that area
     - 0.97%
     - 0.92%
   * - utilisation, release 1.1 and with spares
     - 58.1% and 58.6% of the core
     - 37.8% and 38.2% of the spine
   * - farthest cell from a group centre, bound and in release 1.1
     - 15.3 um, 15.1 um
     - 21.9 um, 21.8 um

Tile
   The group centres lie at (i + 0.5) x 61.29 / 4 um from the core's lower
   left corner in x and in y, for i = 0 to 3 (7.66, 22.98, 38.31 and
   53.63 um). The groups are named ``r<row>c<column>``, with rows counted from
   the south and columns from the west, as the core's rows are placed. Any point of the core lies within half the
   pitch (7.66 um) of its group centre in x and in y, so each cell has a
   group within 15.3 um Manhattan distance.

   The tile keeps its locked outline (die 4,026 um2), so the spares take free
   core area and the routed utilisation rises by 0.56 points. The floorplan
   check allows 2 points either side of 58% on the routed tile. The placed
   tile (55.2% in release 1.1, 55.8% with spares) stays below 58%, as that
   check also asks.

Top
   The spine is 295.0 um long and 14.31 um high. Ten groups, ``spine00`` to
   ``spine09`` from west to east, are centred on its centre line at
   (i + 0.5) x 29.50 um from the die's west edge, so that the sequencer
   copies and reset registers beside the far tile columns have a group near
   them, and a fix can add logic at the east end beside the scan ports. A
   cell in the spine is within half a pitch of a group centre along the spine
   and within half the spine's height across it. Every cell of the
   top's own logic in the spine must therefore lie within 29.50 / 2 + 14.31 / 2
   = 21.9 um (Manhattan) of the centre of a spine group. On the routed top of
   release 1.1 the farthest such cell lies 21.8 um away, the farthest
   sequencer copy 21.2 um and the farthest tile reset register 20.9 um.

   The bound covers the spine alone. Repair can leave a few of the top's
   gates in the channels, and in release 1.1 four AND4x1 stand in a channel
   at x = 77 to 78 um and y = 198 to 209 um, 50 to 60 um from a group.

   Four more groups sit beside the parts where a change is most likely:
   ``reg_port`` beside the register port's front end, ``sequencer`` beside
   the slot sequencer, ``bus_hub`` beside the tile bus hub and
   ``calibration`` beside the calibration loop. Each is centred at the median
   place, in x and in y apart, of its module's named cells (flops and clock
   gates) after global placement. The sequencer's group takes only its slot
   counter, because its other registers are per-tile copies spread along the
   spine. The median keeps the group beside the bulk of the module where a
   few registers lie far off. Where these places fall on the built layouts
   is given in the run records.

   The ``reg_port`` group holds a ``cfg_clk`` flop, so that a fix in the
   front end adds no crossing and no chain changes clock. The other spare
   flops are on ``clk``.

Cost of a fix
   A fix runs from the logic to a spare and back. At SS a one-gate fix costs
   about 1.8 to 2.4 ps for every um between the logic and the group centre,
   plus 7 to 29 ps for the gate, which comes to 37 to 56 ps at the tile's
   bound. Spares therefore serve paths with about 60 ps of setup slack or
   more. In release 1.1 the cones that the group was sized on have
   at least 118 ps in the tile. At the top only ``u_calibration.needed``
   (26.5 and 45.5 ps) and one tile select of the hub (56.1 ps) have less. A
   fix on such a path, or on a tight arithmetic rank, needs new cells (section
   Functional ECO).

Placement and keep
   The spares are made in a stage of their own between global placement and
   scan stitching. The cells of a group go on free legal sites as near its
   centre as they fit, with no overlap and with FIRM status, and later
   legalisation works around them. No later stage may remove, resize, move or
   use a spare. The gates, the tie cells and the tie nets take the keep
   setting (dont_touch) as they are made. The flops cannot take it before the
   clock tree, because the tree builder stops on a kept sink. They are held by
   their FIRM status until the tree is built, and take the keep setting right
   after it, before the repair of the clock-tree stage. FIRM status is not a
   keep setting, so the list of the routed layout is compared spare by spare
   (instance, cell and place) with the list of the placed one, and any
   difference fails.

Ties and outputs
   Every spare input is tied low through the tie cell of its group. One tie
   net a group carries all 20 tied inputs (the gates' inputs and the flop's
   data input). The kit's tie cell has no load limit, and the SDC sets no
   fanout limit. Outputs are left open, and only the flop's output is
   connected, to the next scan input of its chain. A fix therefore cuts tie
   wires and wires the freed inputs, and it adds no cell. A spare flop that a
   fix uses stays on its chain.

   A group has no tie-high cell. A fix that needs a logic 1 takes it from the
   output of a spare NAND2, NOR2 or inverter, whose inputs are tied low, and
   uses up that gate.

Clock and scan
   Each spare flop's clock pin is a leaf of its level's tree, so that the tree
   is built and balanced with it, and its scan enable is on ``scan_en``. The
   spare flops are stitched with the level's other flops in the same order by
   location. Each then joins the chain whose band (tile) or stretch of the
   spine (top) holds it, which is the nearest chain of its domain, and the
   equal cut keeps each level's ``clk`` chains within one flop of each other.
   The chains stay four a tile (0 to 3) and four at the top (64 to 67), and
   chain 67 holds only ``cfg_clk`` flops, the ``reg_port`` spare among them.
   On the routed tile of release 1.1 the nearest chain flop of each group
   lies on the chain of the group's row, four groups to a chain.

   .. list-table::
      :header-rows: 1

      * - figure
        - tile
        - top
      * - clock sinks of release 1.1
        - 3,540
        - 2,455 on ``clk``, 89 on ``cfg_clk``
      * - spare flops
        - 16, four a chain
        - 13 on ``clk``, 1 on ``cfg_clk``
      * - chain lengths of release 1.1
        - 885 each
        - 819, 818, 818 and 89
      * - chain lengths with spares, from the flops of release 1.1
        - 889 each
        - 822, 823, 823 and 90

Layers of a fix
   The spare cells' pins are on M1. On the routed layouts of release 1.1 no
   signal or clock net has an M1 wire, and the router reaches each pin with a
   V1 via from M2. A fix that uses spares removes tie wires and routes its new
   connections, so it changes V1, M2 and the layers above that its new wires
   reach (at most M5 in a tile and M7 at the top). It never changes the base
   layers or the cells' own M1 shapes, but each V1 via that it removes or adds
   changes that via's landing pad on M1.

   The router's incremental pass may also move neighbouring wires and clock
   trunks, and neither fixed wiring nor the keep setting stops it, so a fix
   can change more layers than its own wires reach. Where the count of changed
   layers matters, the other nets are held as special nets while the fix is
   routed.

   In revision 2.0 the router took every tie net (16 in the tile, 14 at the
   top) on M2 and M3 only, reaching the pins through V1 and stepping between
   the two through V2, with no wire on M1 beyond the vias' landing pads. A
   cut of a tie and a short connection near the group therefore changes V1,
   M2, V2 and M3, and longer new wires add the layers above as they reach
   them.

List of spares
   The flow writes each level's spares to ``build/<level>/spares.tsv``,
   tab-separated with one header line, from the placed database after scan
   stitching, with the chain column filled. The finish stage compares every
   routed spare with that list and writes the final list,
   ``build/<level>/spares_final.tsv``, from the routed database. The
   hand-off views carry the final list as ``spares.tsv``.

   .. list-table::
      :header-rows: 1

      * - column
        - contents
      * - ``group``
        - ``r<row>c<column>``, ``spine<NN>``, ``reg_port``, ``sequencer``,
          ``bus_hub`` or ``calibration``
      * - ``instance``
        - the spare's instance name
      * - ``cell``
        - its master
      * - ``x_um``, ``y_um``
        - lower left corner of the placed cell in the level's coordinates, in
          um with two decimals, within 0.004 um of the place because places
          lie on even nanometres
      * - ``clock``
        - ``clk`` or ``cfg_clk`` for a flop, ``-`` for gates and tie cells
      * - ``chain``
        - scan chain of a flop (0 to 3 in a tile, 64 to 67 at the top),
          ``-`` otherwise
      * - ``tie_net``
        - the tie net on the cell's inputs, ``-`` for the tie cell

   Instances are named ``spare_<group>_<kind>_<k>``, where the kind is
   ``nand2``, ``nor2``, ``inv``, ``buf``, ``aoi21``, ``oai21``, ``xor2``,
   ``sdf`` or ``tielo`` and k counts from 0 within the group and kind (for
   example ``spare_r0c1_nand2_0``, ``spare_spine03_sdf_0`` and
   ``spare_reg_port_tielo_0``). Reports give the spares apart from the logic,
   by count and area, and they are not counted in the block's size against
   the planned size (section Size).

Fix for release 2.1: saturation flag
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.1 adds the sticky flag ``STATUS.saturated`` (section Top, entry
"Saturation flag") to the routed top of release 2.0. The change comes after
the top's base layers were taken as fixed, so it is made in the metal layers
alone with the top's spare cells. No cell is added, removed, resized, moved or
renamed, and the cell lists of the two releases compare by name. The tile is
not touched, and the ECO'd top uses the routed tile of release 2.0.

The fix is a scripted stage on the routed top of release 2.0. It cuts the tie
wires of the chosen spare pins, connects those pins as the mapped fix says,
routes the fix's nets and writes the database, the DEF, the netlist and the
GDS. We make it as follows:

* The nets that the fix taps are chosen by name in the routed netlist of
  release 2.0: the net that selects the saturated intercept (or the sum's top
  bit and the two sign bits, from which the spares rebuild it), the load
  enable of ``u_calibration.intercept_write``, the ``STATUS`` write decode,
  ``access_wdata[4]``, a core reset net and the D net of
  ``u_reg_core.read_data[4]``.
* Only the patch is synthesized, with those nets as its inputs and every cell
  but the spare kinds barred, so the count of each kind is what the fix takes
  from the groups. A synthesis of the whole patched RTL would share only
  register names with release 2.0 and would map the flag's whole fan-in cone
  (the 13-bit intercept adder, the damped step and the bit-4 read decode),
  far more than the top's 140 spare gates.
* Each spare is picked by a query of the routed top's spare list, as the
  nearest unused spare of its kind to the pins that it joins, so no instance
  name is typed and the stage can serve a later fix. Only flops on ``clk``
  are candidates for the flag, because the ``reg_port`` group's flop at the
  spine's west end (x = 4.2 um) is on ``cfg_clk`` and chain 67.
* Every tapped net is listed with its setup slack at SS and its hold slack at
  FF in release 2.0, from the sign-off parasitics of run clean-6. A tap on a
  net with less than 60 ps of setup slack goes through a spare buffer or is
  taken from another point of the same logic, so that no unchanged path loses
  margin. The setup of each new path at SS is estimated from the cost of a
  fix (entry "Cost of a fix"), and its hold is checked at FF. Hold can be
  mended only with spare cells, and an antenna only by routing.
* Only the fix's nets are routed, incrementally, and every other net is held
  as a special net meanwhile (entry "Layers of a fix"). A tapped net gains a
  pin, so its wiring of release 2.0 is removed and routed again. It counts as
  rerouted, and every layer of its old and its new route joins the fix's
  layers, beside the V1, M2, V2 and M3 of the tie cuts. The tie nets whose
  pins are cut are rerouted as well.
* The spare list of the ECO'd top, ``build/twc_top_eco2/spares_final.tsv``,
  has the columns of release 2.0 and a last column ``fix``, which holds
  ``eco2`` for a spare that the fix uses and ``-`` for the others. The
  hand-off views carry it. The floorplan and scan check and the clone check
  read the marks. A used spare flop is a register of the patched RTL, keeps
  its place and its chain, and is proven by equivalence, so it is not counted
  as a clone. The unused spares are checked as in release 2.0.
* The ECO'd top has a sign-off configuration of its own, with the top's
  locked limits. Its frozen table compares the layout with the routed top of
  release 2.0 and keeps the base layers, the placement, the clock tree, the
  ports, pins, pin order and outline, and every routing and via layer that the
  fix does not need. Its goals, set before the run, allow no added, removed,
  resized or moved cell and no more rerouted nets than the fix was counted to
  need.
* The ECO netlist is proven equal to the patched RTL by the sign-off's
  equivalence and RTL checks, and by the flow's own chain of two proofs:
  the patched RTL against its own synthesis, and that netlist against the
  ECO netlist with the registers paired by name and the used spare flop
  paired with the flag through a written map (Design review, finding M6).
  The proofs hold ``scan_en`` at 0 and leave out the scan outputs, so the
  used flop's scan input and its place on chain 64 rest on the scan shift
  check.

The plan below was made by ``make eco2-plan`` on the routed top of release
2.0 (the databases of run clean-6 and its sign-off parasitics) before the fix
was laid out.

Tap nets
   Synthesis built no single net for the saturation select. The write back
   picks +2047 and -2048 through two nets, one for a sum above +2047 and one
   (active low) for a sum below -2048, so the fix ORs the two. The enable of
   ``read_data[4]`` is a hold through its D input, not a clock gate, so the
   flag is ORed into the old D only when a ``STATUS`` read loads the
   register. During the plan each net was matched against its RTL term by
   simulating its logic cone from random register values, outside the flow,
   and the review checked the taps against their terms over every input
   state (finding X3). Random values seldom give a sum
   that ends exactly on a limit, so it is the ECO netlist's proof against the
   patched RTL that confirms the choice. Every tapped net had at least
   151.7 ps of setup slack in release 2.0, so none needs a buffer. The added
   pin and wire take part of that margin, which the flat timing of the ECO'd
   top at SS must confirm.

   .. list-table::
      :header-rows: 1

      * - role
        - net
        - driver
        - setup at SS (ps)
        - hold at FF (ps)
      * - core reset of the top registers (active high)
        - ``_02509_``
        - QN of ``u_reset_tree.top_rst_n``
        - 202.6
        - 55.6
      * - load enable of ``u_calibration.intercept_write``
        - ``_05915_``
        - INVx1 ``_09183_``
        - 413.3
        - 81.5
      * - sum above +2047
        - ``_05910_``
        - AND2x2 ``remap41081``
        - 151.7
        - 77.7
      * - sum below -2048 (active low)
        - ``_05912_``
        - OR2x2 ``_09180_``
        - 157.1
        - 78.1
      * - register core at ``PORT_RELEASE`` with ``access_we``
        - ``_03842_``
        - NOR2x1 ``_07120_``
        - 238.9
        - 83.9
      * - ``access_addr`` equal to 0x0002
        - ``_03695_``
        - AND3x1 ``_06973_``
        - 288.0
        - 71.0
      * - ``access_wdata[4]`` (inverted)
        - ``_00162_``
        - QN of ``u_reg_core.access_wdata[4]``
        - 663.6
        - 24.8
      * - ``STATUS`` read that loads ``read_data`` (active low)
        - ``_03722_``
        - INVx1 ``_07000_``
        - 267.4
        - 113.1
      * - old D of ``u_reg_core.read_data[4]``
        - ``_03744_``
        - OAI21x1 ``_07022_``
        - 222.0
        - 37.3

Cells and spares
   The patch (``eco/eco2_fix.v``) synthesized onto the spare kinds alone
   takes 4 INVx1, 2 AOI21x1, 2 OAI21x1, 1 NOR2x1 and the flag's SDFHx1, 10
   cells. A group holds one AOI21 and one OAI21, so the fix needs at least two
   groups. All 1,024 input states of the mapped patch agree with its set,
   clear, reset and read terms. The query placed the cells with the most tap
   pins first and took the nearest unused spare of each kind, which spread
   the fix over three groups: four cells of ``bus_hub``, three gates and the
   flag's flop of ``sequencer`` (``spare_sequencer_sdf_0``, on ``clk`` and
   chain 64), and two cells of ``spine01``, at 1.1 to 20.9 um from the pins
   that each joins.

New paths
   The setup of each new path at SS is estimated from the arrival at its tap
   plus the cost of a fix for its gates and its Manhattan length. The least
   margin is 79.4 ps at the high cost, from the sum-below net to the flag,
   and 83.3 ps from the old D to ``read_data[4]``. Hold at FF was estimated
   with no wire and 4 ps a gate, a lower bound, and is at least 26.1 ps (the
   reset path).

Nets and layers
   The fix reroutes 22 nets: 9 new nets, the 9 tapped nets and the flag's QN
   net ``scan_64_371`` (each gains pins), and the tie nets of the three
   groups. In release 2.0 the tapped nets reach M4 and V3 at most, with M1
   used only as the landing pads of V1 vias. The tie cuts change V1, M2, V2
   and M3. The new nets, none longer than about 64 um, are routed with M4 as
   the top routing layer, because a first layout without that bound took two
   of them to M5 and M6. A V1 via that is removed or added changes its
   landing pad on M1, so M1 is among the fix's layers. The fix
   therefore changes M1 to M4 and V1 to V3, and holds M5 to M9 and V4 to V8.
   The ECO configuration's frozen table holds those layers, and its goal
   allows at most 22 rerouted nets and no added, removed, resized or moved
   cell.

Clock gating
------------

Revision 3.0 cuts the block's power where the power breakdown of release 2.1
puts it (run power-1, workload at TT). The block draws 121.78 mW, and the
sixteen tiles take 95.4% of it. A tile draws 7.26 mW, of which 3.92 mW is its
clock network: 1.77 mW in the tree, 2.06 mW at the clock pins of the 1,604
registers that no gate stops, and 0.08 mW in the 180 coefficient gates. In 12
of every 28 slots no word is a hit, yet every pipeline rank loads in every
cycle. Leakage is 0.2% of a tile, so Vt swaps are not worth their timing
risk. The revision's goals, set in each level's sign-off configuration, are
6.2 mW for a tile and 105 mW for the block.

.. list-table::
   :header-rows: 1

   * - tile unit (run power-1)
     - registers
     - clock (mW)
     - data (mW)
   * - delay line, ranks 13 to 28
     - 497
     - 0.625
     - 0.510
   * - reciprocal, ranks 1 to 8
     - 256
     - 0.335
     - 0.554
   * - field and hit pipeline
     - 307
     - 0.395
     - 0.430
   * - coefficient store and read mux
     - 142 and 1,952 behind gates
     - 0.260
     - 0.611
   * - scaling, walk, offset, rounding, bin select
     - 330
     - 0.344
     - 1.204
   * - tile bus
     - 97
     - 0.130
     - 0.018

Hit-gated ranks
~~~~~~~~~~~~~~~

The data registers of rank r, for r from 1 to 14, load only when the word
that reaches them is a hit. Each group of at most 24 registers of one rank
sits behind its own ``twc_clock_gate``, whose enable is the single register
output ``rank_hit[r-1]`` and whose test enable is ``scan_en``. A gated register
keeps its last hit word through the empty slots, which no output reads,
because rank 28 loads zero whenever ``rank_hit[27]`` is 0.

A gate drives its registers' clock pins directly (subsection "Clock tree of
the tile"), so the group size is set by the clock-pin slew that the sign-off
allows, 60 ps at TT. In the first layout of revision 3.0 an ICGx5 gave 75 ps
into 31 registers, 68 ps into 40 and 60 ps into 28, and 34 to 48 ps into 24
registers that sit together. Wide registers are therefore split between two
gates with the same enable.

.. list-table::
   :header-rows: 1

   * - ranks
     - group
     - registers a rank
     - gates a rank
     - enable
   * - 1 to 12
     - pixel, TOT, TOA (to rank 8) and code-zero fields, and the bin at
       rank 11
     - 14 to 24
     - 1
     - ``rank_hit[r-1]``
   * - 1 to 8
     - reciprocal quotient, and remainder with divisor (``u_reciprocal``)
     - 22 to 40
     - 2 (1 at rank 8)
     - ``rank_hit[r-1]``
   * - 8
     - pixel-select copies (``u_coef_store``)
     - 24
     - 2
     - ``rank_hit[7]``
   * - 9
     - offset, and each bin's slope and intercept (``u_coef_store``)
     - 118
     - 6
     - ``rank_hit[8]``
   * - 9
     - TOA and TOT products
     - 63
     - 4
     - ``rank_hit[8]``
   * - 10
     - bin with selected slope and intercept, TOT product, base
     - 89
     - 5
     - ``rank_hit[9]``
   * - 11
     - walk product, base
     - 74
     - 4
     - ``rank_hit[10]``
   * - 12
     - time and bin
     - 28
     - 2
     - ``rank_hit[11]``
   * - 13, 14
     - packed word and bin
     - 34
     - 2
     - ``rank_hit[12]``, ``rank_hit[13]``

That is 54 gates for 971 registers in ranks 1 to 14, and 26 more for the
delay line below.

These registers stay ungated, each for the reason given:

* ``rank_hit``, the hit chain, which is reset and must follow every word.
* Rank 0 (word fields and slot, 33 registers). Its enable would come from the
  ``pix_data`` pins after 360 ps of input delay and would meet a gate that is
  clocked earlier than its registers.
* Rank 28, ``rank28_word``, which must load zero in every cycle without a hit
  and in every reset cycle.
* The calibration tap, ``rank15_tap_valid``, ``rank15_tap_bin`` and
  ``rank15_tap_time``, which must return to zero one cycle after each tap hit,
  and ``tap_select`` and ``tap_pixel``, which follow the top's selection.
* The delay line's write pointer, which must step in every cycle.
* ``csr_rdata`` and the bus's ``bus_sel``, ``bus_we`` and ``read_valid``,
  which are reset and return to zero after one cycle.

Rank 14 stays a register, because the calibration tap reads it. A random start
may leave a gate shut through the whole reset, so a gated register is unknown
until the first hit passes it. Every RTL assertion over gated registers
therefore holds only where its rank carries a hit: ``copies_agree`` is
qualified by ``rank_hit[8]``.

Delay line
~~~~~~~~~~

Ranks 15 to 27 hold a word for 13 cycles and do nothing else. Two forms were
weighed on power-1's figures for the 403 registers of those ranks (0.51 mW of
clock and about 0.41 mW of data in release 2.1):

.. list-table::
   :header-rows: 1

   * - form
     - clock pins (mW)
     - data (mW)
     - mux and pointer (mW)
     - added area (um2)
   * - 13 hit-gated ranks, 13 gates
     - 0.29
     - about 0.25
     - none
     - about 4
   * - circular buffer of 13 entries, 26 gates
     - 0.02
     - about 0.03
     - about 0.05
     - about 36

Hit gating still moves every hit word through 13 ranks. The circular buffer
writes each hit word once and reads it once, so it saves about 0.45 mW a tile
more, some 7 mW for the block, for about 36 um2 (0.9% of the tile core). We
take the circular buffer:

* A pointer of 4 bits steps from 0 to 12 and back to 0 in every cycle, and is
  reset to 0 with the hit chain. It is not gated.
* Entry e (31 bits) loads ``rank14_word`` when the pointer is e and
  ``rank_hit[14]`` is 1, through two gates of 15 and 16 registers with that
  enable.
* Thirteen cycles later the pointer is e again. Rank 28 loads the entry that
  the pointer selects, through a 13-to-1 AND-OR mux whose select is the
  decoded pointer ANDed with ``rank_hit[27]``, so the mux output is 0 without
  a hit. Rank 28 takes ``{rank_hit[27], mux}``, and 0 while ``rst_n`` is
  low, as before. The entry is overwritten at the same edge, after it has
  been read.

The latency stays exactly 28 cycles, the tap keeps rank 15 and its timing, and
the pointer reaches a defined value with the first reset cycle.

Clock tree of the tile
~~~~~~~~~~~~~~~~~~~~~~

The tile's tree of release 2.1 was built from the router's stock settings.
Its routed netlist holds 120 clock buffers (109 BUFx12f, 8 BUFx8 and 3 BUFx4),
of which 90 drive leaf nets with 19.2 sinks on average and 32 at most, and
the tree builder's log counts 101 leaves. The 180 coefficient gates hang on
those nets as sinks and drive their 9 to 16 registers directly. In revision
3.0 the 1,374 registers of ranks 1 to 14 and of the delay line move behind 80
gates, which are designed as leaf drivers in the same way:

* A gate drives its at most 24 registers directly and is placed among them.
  The tree is built on the root net alone, so nothing is built behind a gate,
  and the tree builder balances the delay behind each gate against the free
  registers. The gates' largest single-height master, ICGx5, is enough for 24
  registers. The double-height gates (ICGx8DC and the like) are barred,
  because each takes 0.70 um2 against 0.32 um2, and the repair had sized 63 of
  release 2.1's coefficient gates to them.
* The tree then reaches about 440 sinks: 80 rank and entry gates, 180
  coefficient gates, 5 bus gates, about 140 free registers and the 16 spare
  flops. Leaves stay BUFx12f, and a leaf takes up to 35 sinks, because a gate
  pin loads a leaf about as much as a register's clock pin does, and 35 keeps
  the leaves' slew near release 2.1's.

The first layouts decided these figures (runs gating-1 to gating-4). With the
stock tree, the builder put 56 buffers behind 33 of the gates and 463 hold
buffers into the tile (266 in release 2.1). With the tree on the root net
and gates of up to 40 registers, the clock-pin slew at TT reached 75 ps. In
release 3.0 (clean-9) the tile has 48 clock buffers (42 leaves), a skew of
21.3 ps at SS and 54.0 ps of clock-pin slew at TT, with 348 hold buffers at
the hold repair's margin of 8 ps.

Bus and register units
~~~~~~~~~~~~~~~~~~~~~~

The registers of the tile bus and of the top's ``u_calibration``,
``u_reg_core`` and ``u_tile_bus_hub`` that hold state between transfers load
through a gate whose enable is their load condition. Release 2.1's synthesis
built each such load as a mux in front of a register clocked in every cycle.
Registers that must return to zero after one cycle stay ungated, or take an
enable that also covers their clearing edge: a tile's ``csr_rdata``, because
the hub ORs the sixteen words and a held word would corrupt the next read,
``csr_sel``, the loop's ``tap_valid``, and one-cycle pulses such as
``settings_clear``.

.. list-table::
   :header-rows: 1

   * - unit
     - group
     - registers
     - gates
     - enable
   * - ``u_tile_bus``
     - ``bus_addr``, ``bus_wdata``
     - 26
     - 2
     - ``csr_sel`` at the pin
   * - ``u_tile_bus``
     - first read level (``read_region`` with ``read_offset``,
       ``read_slope`` with ``read_intercept``, ``read_threshold``)
     - 52
     - 3
     - ``bus_sel`` and not ``bus_we``
   * - ``u_tile_bus_hub``
     - ``csr_addr``, ``csr_wdata``
     - 26
     - 1
     - ``issue``
   * - ``u_tile_bus_hub``
     - ``read_data``
     - 16
     - 1
     - ``read_load``
   * - ``u_reg_core``
     - ``access_we``, ``access_addr``, ``access_wdata``
     - 49
     - 1
     - a request taken in state idle
   * - ``u_reg_core``
     - ``read_data``
     - 32
     - 1
     - any of its three load conditions
   * - ``u_reg_core``
     - ``cal_enable``, ``cal_tile``, ``cal_pixel``, ``cal_count``,
       ``cal_step_shift``, ``cal_select``
     - 39
     - 1
     - core reset, or a ``CAL_CONTROL`` write at its release edge
   * - ``u_reg_core``
     - ``cal_reference``
     - 15
     - 1
     - core reset, or a ``CAL_REFERENCE`` write at its release edge
   * - ``u_calibration``
     - ``tap_bin``, ``tap_time``
     - 18
     - 1
     - any tile's ``cal_valid``
   * - ``u_calibration``
     - ``hit_count``
     - 12
     - 1
     - a clear (core reset included) or an accepted hit
   * - ``u_calibration``
     - ``tot_count`` of each TOT bin
     - 12 a bin
     - 5
     - a clear, or an accepted hit in that bin
   * - ``u_calibration``
     - ``half``, ``prefix``, ``needed``
     - 38
     - 1
     - the start of a scan, or state ``CAL_SCAN``
   * - ``u_calibration``
     - ``median``
     - 5
     - 1
     - a scan word that finds the median
   * - ``u_calibration``
     - ``intercept_write``
     - 12
     - 1
     - the read data of the read-modify-write
   * - ``u_calibration``
     - ``updates``
     - 16
     - 1
     - core reset, or state ``CAL_FINISH``
   * - ``u_calibration``
     - ``u_histogram.port_read_data``
     - 12
     - 1
     - a register-port histogram read, in the cycle after its request

A gated register that has a reset takes the reset in its enable, so that the
reset edge still loads it. ``half`` and ``needed`` are stale in the first
cycle of a scan, which nothing reads, because the first scan word returns
three cycles after the scan starts. The histogram read pipeline
(``hist_index``, ``data_index``) loads in every cycle and stays ungated, as do
the small control registers of each unit.

``tap_bin`` and ``tap_time`` keep their last word while ``tap_valid`` is 0,
which nothing reads, because every use of them is qualified by ``tap_valid``.

Saturation flag
~~~~~~~~~~~~~~~

``STATUS.saturated`` enters the RTL with the function of release 2.1's
metal-only ECO (section Top, entry "Saturation flag"), so revision 3.0 loses
no function of release 2.1.1.

Timing of the gates
~~~~~~~~~~~~~~~~~~~

A gate opens for the cycle after its enable's register loads. The gate's
clock pin is one stage earlier than its registers' (about 40 ps at SS), and
its setup is 57 to 80 ps against 16 to 37 ps for a register, so both cost
setup at the gate. The ``rank_hit`` enables still keep about 540 ps at SS,
because each leaves a register and meets one or two gates. At FF the early
gate clock helps the enable's hold, which keeps about 45 ps. The tile bus's
input registers take ``csr_sel`` from the pin as their enable. It arrives
330 ps after the mean clock arrival and keeps about 360 ps of setup at the
gate, and about 25 ps of hold at FF.

Scan and reset
~~~~~~~~~~~~~~

Every new gate takes ``scan_en`` as its test enable, so every register is
clocked in every shift cycle and the chains are stitched as before. Only
control registers are reset, as before. The gated datapath registers are
unknown after a reset until a hit passes them, and no output reads them
before then: rank 28 and the tap registers are reset or cleared by the hit
chain, and the mux's select is 0 without a hit.

Expected and measured result
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From power-1's split, the rank gates were to save about 0.35 mW of clock pins
and 0.3 mW of data in ranks 1 to 14, the circular buffer about 0.9 mW, and
the smaller tree about 0.6 mW, less about 0.1 mW for the new gates and the
mux. That gave about 5.3 mW for a tile and about 90 mW for the block. The
review found that the rank gates save more clock-pin power than this (about
0.65 mW) and that the gated nets add about 0.28 mW of their own.

Release 3.0 (clean-9) draws less than both estimates, because a gated rank
also stops the logic behind it from switching through the empty slots, which
halves the data power. The sign-off measures 3.626 mW for a tile (7.260 mW in
release 2.1.1) and 62.62 mW for the block (121.78 mW) on the workload at TT.
The routed tile is at 59.5%.

.. list-table::
   :header-rows: 1

   * - tile at TT (run power-2)
     - release 2.1.1 (mW)
     - release 3.0 (mW)
   * - clock tree
     - 1.773
     - 0.786
   * - register clock pins
     - 2.060
     - 0.817
   * - clock gates
     - 0.082
     - 0.333
   * - data, registers and logic
     - 3.331
     - 1.671
   * - leakage
     - 0.014
     - 0.019
   * - total
     - 7.260
     - 3.626

Derivative twc_top_8x2
----------------------

A second chip places the block in a strip under its pixel matrix, in a slot
of at most 590 um across and 160 um up. The derivative ``twc_top_8x2`` puts
release 3.0's ``twc_top`` RTL, unchanged, and release 3.0's routed tile into
that slot. The tile keeps its GDS, LEF and Liberty views, which are built
once for both tops, and the derivative's GDS cell is still ``twc_top``. The
sixteen tiles stand in two rows of eight with the spine between them.

The derivative replaces exactly two targets of the base by the slot: the
near-square 4 x 4 array and the base's outline of 295.0 x 305.37 um. Its
locked limits hold the slot's area (a die of at most 94,400 um2) in place of
the outline. Every other target stands as for the base:

* ``clk`` at 1.122 GHz at SS with 5% OCV and uncertainties of 27 ps for setup
  and 8 ps for hold, hold at FF, and the port budgets
* at most 590 ps of clock insertion and 100 ps of skew from the block pin to
  any flop
* at most 28% SLVT cells, full scan, channels of at most 12 um, routing up to
  M7 with M8 and M9 for power, and 2.0% of static IR drop at the top
* stage balance, the clone list, the function, the latency and the
  throughput

The clocks, modes, port names, scan chains and register map are the base's.

We estimated the figures below before the derivative's first layout, on
release 3.0's routed top (the layout of clean-9 with its sign-off parasitics
at SS), with ``scripts/strip_estimates.tcl`` (run strip-plan-1). The script times
each class of path on the base tile by tile, places the same start and end
points in the strip, and builds the strip's clock tree in a copy of the base
that it never writes. Its timing of the base lies within 3 ps of the
sign-off's (worst path +70.9 ps against +73.9 ps).

Outline
~~~~~~~

Tile t sits in row t / 8, row 0 north of the spine, and in column t % 8,
column 0 west. Every tile keeps orientation R0, as in the base. Channels,
edge strips and tile origins follow the base's floorplan rules, so tile
origins lie on the top's grid of 0.432 um across and 2.16 um up, where every
tile pin lands on a track of the top.

.. list-table::
   :header-rows: 1

   * - item
     - strip
     - base
     - derivation
   * - tile die
     - 63.45 x 63.45 um
     - the same
     - release 3.0's tile
   * - channels
     - 8.26 um across
     - 8.26 um across, 9.99 um up
     - 8.1 um asked, rounded up to the grid
   * - edge strips
     - 8.21 um across, 8.64 um up
     - the same
     - 8.1 um asked, rounded up to the grid
   * - spine
     - 12.15 um
     - 14.31 um
     - 11.34 um asked in the strip, rounded up to the next 2.16 um line
   * - die
     - 581.85 x 156.33 um (90,961 um2)
     - 295.0 x 305.37 um (90,085 um2)
     - 2 x 8.21 + 8 x 63.45 + 7 x 8.26 um across, and 2 x 8.64 + 2 x 63.45
       + 12.15 um up

The spine is twice as long as the base's, so it can be one grid step
thinner. The floorplan's rule (the top's own cells of 1,104.6 um2 at
synthesis, grown by 40% and used to 45%) asks for 1,104.6 x 1.4 / 0.45 /
581.85 = 5.9 um of spine, against 11.65 um in the base. The routed base's
own cells, 1,863.1 um2 with the clock tree, repair buffers and spares, fill
26.4% of the strip's spine against 44.1% of the base's. With the base's
spine the die would be 158.49 um high, and one more grid step anywhere up
gives 160.65 um, which is past the slot. The floorplan script therefore stops
with an error rather than round past the slot.

The die leaves 4.07 um of the slot on each side across and 1.83 um on each
side up. A halo of 1.08 um that the chip puts around the block fits, with
0.75 um to spare north and south.

Pins
~~~~

Every interface keeps its base edge, and ``clk`` is the one pin that moves.
A column's two tiles share one column of pins for their pixel bits and one
for their output bits, with the south row shifted by two M7 tracks, as the
base shifts each of its rows. Pins on the north and south edges are on M7,
and pins on the west and east edges are on M6 at a pitch of 0.384 um.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - ports and place
   * - north
     - 480
     - ``pix_data``, each tile's 30 bits straight above its pins, 60 a column
   * - south
     - 513
     - ``lb_data``, each tile's 32 bits straight below its pins, 64 a column,
       and ``clk`` at x = 290.93 um, the die's centre, below the channel
       between columns 3 and 4
   * - west
     - 87
     - ``bx_strobe``, ``rst_n``, ``cfg_clk``, ``cfg_rst_n``, ``reg_req``,
       ``reg_we``, ``reg_ack`` and ``reg_addr`` above the spine's centre line,
       ``reg_wdata`` and ``reg_rdata`` below it, 33.4 um of the edge in all
   * - east
     - 137
     - ``scan_in`` and ``scan_out`` of tiles 0 to 7 beside row 0 and of tiles
       8 to 15 beside row 1 (64 pins over 24.6 um each), and ``scan_en`` with
       the top's chains 64 to 67 beside the spine
   * - all
     - 1,217
     -

No tile pin lies below the channel between columns 3 and 4, so the clock
enters there and runs straight up the channel to the spine.

Clock
~~~~~

A tile's clock pin is on its west edge at y = 31.74 um, on M4. One BUFx12f
beside the ``clk`` pin drives a trunk up the channel between columns 3 and 4
to the spine's centre line and then west along it to the root, 108 um from
the buffer. A balanced tree of BUFx12f on the spine's centre line follows:

* the root, at x = 257.08 um in the middle of the column nodes, drives two
  half nodes 143.4 um away
* each half node drives two column-pair nodes 71.7 um away
* each pair node drives two column nodes 35.9 um away
* each column node, 2.16 um west of its column, drives the clock pins of the
  column's two tiles, about 40 um north and south

That is 16 buffers, five of them in series from the pin to a tile, as in the
base. The table gives the latest arrival at each level's input at SS with the
SDC's derates. The strip's tree was built in a copy of the base with the
tiles moved to their places, on wires estimated from placement. The same
estimate puts the base's tile pins 40.2 ps later than its sign-off
parasitics do, so we take that much off the strip's estimate.

.. list-table::
   :header-rows: 1

   * - level
     - base, arm (um)
     - base, sign-off parasitics (ps)
     - base, estimated (ps)
     - strip, arm (um)
     - strip, estimated (ps)
   * - trunk buffer
     - 4 from the pin
     - 9.9
     - 10.2
     - 4 from the pin
     - 6.3
   * - hub or root
     - 140.2
     - 61.4
     - 70.8
     - 108.0
     - 53.2
   * - second level
     - 72.9
     - 118.3
     - 136.3
     - 143.4
     - 137.9
   * - third level
     - 115.0
     - 177.0
     - 202.8
     - 71.7
     - 208.9
   * - column nodes
     - 36.6
     - 224.1
     - 257.0
     - 35.9
     - 256.6
   * - tile clock pins
     - 38.4
     - 257.6 to 264.0
     - 300.1 to 304.2
     - about 40
     - 302.8 to 303.9

After the offset the strip's tile pins see the clock at 262.6 to 263.7 ps,
against 257.6 to 264.0 ps in the base. The slew at the tile pins is 44.6 ps
on estimated wires, against 43.7 ps for the base on the same estimate and
35.4 ps on its parasitics. With ``clk`` on the west edge at the spine's
centre line, the trunk would run 257 um along the spine with two trunk
buffers at the base's 120 um step, and the tile pins would see 342.2 to
343.4 ps, 79.4 ps later than in the base. The south pin costs at most about
6 ps against the base, which is why it moves.

The top's own registers keep their tree behind the chain of BUFx4 at the
pin, and the chain still centres their arrivals on the tiles' registers. In
the strip the farthest of them lies 369 um from the pin, up the channel and
along the spine, against 280 um in the base. Their tree therefore grows by
about 30 ps (89 um at the trunk's 0.37 ps/um), and the chain gives up about
one of its 33 ps steps.

The flat figures move with the middle of the tiles' register arrivals
(+6.2 ps), and the skew also with their lower end (+9.5 ps). We assume that
the top's registers keep their spread of the base (443.5 to 471.8 ps). If
the spread grew with the tree's reach, insertion and skew would each rise by
about 4.5 ps.

.. list-table::
   :header-rows: 1

   * - figure at SS
     - base (own check, clean-9)
     - strip, estimate
     - strip with a west pin, estimate
     - limit
   * - flat insertion
     - 471.7 ps
     - 477.9 ps
     - 557.5 ps
     - 590 ps
   * - flat skew
     - 46.1 ps
     - 42.8 ps
     - 42.8 ps
     - 100 ps

Long paths
~~~~~~~~~~

Every one-cycle path between the spine and the tiles or the east pins
stretches with the spine. We timed each class on the base at SS, tile by
tile, from the launching pin (register output, tile output or port) to the
endpoint, and placed its two ends in the strip:

* tile pins and ports where the outline and the pin rules put them
* the reset tree's and the sequencer's per-tile registers in the spine,
  2.16 um west of their tile
* the tile bus hub, the calibration loop and the register core at the die's
  centre
* every other register of the top at its base distance from the west edge

A path's delay then grows by the class's cost per um times its change of
distance, and the rest of the path stays as in the base. The cost per um is
the slope of a line fitted to the class's sixteen paths, so it carries the
base's repeaters. A broadcast net spends part of its delay on fan-out, which
the slope leaves out, so the table also gives a bound from the share of wires
and repeaters per um of the base's paths of 50 um or more. We call a class
closed when its estimate keeps 30 ps, the error that we allow the estimate.

.. list-table::
   :header-rows: 1

   * - class
     - base, worst tile: delay, distance, slack (share and slope per um)
     - strip, worst tile: distance, slack (bound)
     - action
   * - reset tree, ``centre_rst_n`` to the tile registers
     - tile 7: 304.7 ps, 223 um, +396.6 ps (1.37 and 1.28 ps/um)
     - tile 7: 510 um, +29.7 ps (-18.9 ps)
     - repeaters. 1.28 ps/um keeps 30 ps and 1.0 ps/um keeps about 170 ps,
       which timing repair reaches once the path is critical
   * - reset tree, tile registers to tile pins
     - tile 2: 162.0 ps, 134 um, +112.6 ps
     - tile 2: 60 um, +182.7 ps
     - none, every tile row now lies against the spine
   * - sequencer, ``aligned`` and ``slot_count`` to the per-tile copies
     - tile 7: 393.3 ps, 162 um, +269.8 ps (1.76 and 1.62 ps/um)
     - tile 7: 452 um, -198.7 ps (-221.5 ps)
     - repeater spacing. The fan-out to 80 copies along the spine must be a
       repeated trunk on M6. 1.11 ps/um keeps 30 ps and 0.6 ps/um about
       260 ps
   * - sequencer, copies to tile pins
     - tile 0: 153.5 ps, 129 um, +356.6 ps
     - tile 0: 56 um, +443.1 ps
     - none
   * - tile bus, ``csr_sel``
     - tile 3: 243.8 ps, 248 um, +279.3 ps (0.99 and 0.94 ps/um)
     - tile 0: 342 um, +166.9 ps (+136.4 ps)
     - placement of the hub at the die's centre
   * - tile bus, ``csr_we``, ``csr_addr`` and ``csr_wdata``
     - tile 3: 382.7 ps, 277 um, +180.5 ps (1.38 and 0.73 ps/um)
     - tile 8: 311 um, +71.2 ps (-161.4 ps)
     - placement of the hub at the centre, and repeaters of the broadcast
       at 0.87 ps/um or less
   * - ``cal_select`` and ``cal_pixel``
     - tile 15: 406.5 ps, 292 um, +153.7 ps (1.39 and 0.87 ps/um)
     - tile 8: 333 um, +125.8 ps (-65.3 ps)
     - placement of the register core at the centre, and repeaters at
       1.16 ps/um or less
   * - OR of ``csr_rdata`` into the hub
     - tile 15: 358.6 ps, 275 um, +282.2 ps (0.87 and 0.93 ps/um)
     - tile 8: 332 um, +139.9 ps (+183.7 ps)
     - placement of the hub at the centre
   * - OR of the tap words into the calibration loop
     - tile 15: 329.6 ps, 284 um, +225.8 ps (0.74 and 0.91 ps/um)
     - tile 8: 336 um, +123.1 ps (+197.6 ps)
     - placement of the loop at the centre
   * - ``scan_out`` of the tiles to the east pins
     - tile 5: 293.7 ps, 241 um, +141.0 ps (1.22 and 0.49 ps/um)
     - tile 1: 522 um, +20.4 ps (-100.5 ps), tiles 0 and 8: 589 um, +63.7
       and +51.6 ps (-57.3 and -69.4 ps)
     - repeater spacing and layer. Repeated M6 along the spine at about
       0.5 ps/um or less (0.48 ps/um for tile 1, 0.53 ps/um for tile 8)
   * - ``scan_in`` from the east pins to the tiles
     - tile 12: 278.0 ps, 321 um, +170.9 ps (0.87 and 0.65 ps/um)
     - tile 0: 614 um, +14.2 ps (-39.6 ps)
     - repeater spacing and layer, as for ``scan_out``, at 0.63 ps/um or
       less
   * - ``pix_data`` into the tiles
     - tile 13: 205.4 ps, 234 um, +70.9 ps (0.88 and 0.40 ps/um)
     - tile 13: 84 um, +130.2 ps (+189.7 ps)
     - none, the routes are shorter
   * - tiles to ``lb_data``
     - tile 1: 142.1 ps, 233 um, +129.3 ps (0.61 and 0.38 ps/um)
     - tile 5: 84 um, +163.8 ps (+190.6 ps)
     - none, the routes are shorter

The sequencer's fan-out falls furthest short at the base's repeaters, but
it needs only 1.11 ps/um. The class that asks most of its repeaters is
``scan_out`` in ``func``. Tile 0's bit leaves the tile's pin at 670.3 ps and must reach the east pin by 1,059.2 ps (the next
edge at 891 ps, plus the reference register's clock at 395.2 ps, less the
200 ps budget and 27 ps of uncertainty). That leaves 388.9 ps for 589 um,
which is 0.66 ps/um for the whole route, or 0.61 ps/um with 30 ps to spare.
The base built these routes at 0.61 to 1.22 ps/um, because they had slack to
spare. Its clock trunk, BUFx12f driving 140 um, reaches 0.37 ps/um, so
repeaters of that size on M6 at that spacing close the class with room. The
same holds for ``scan_in`` and the sequencer's fan-out.

Placement matters for the tile bus and the register core. In the base the
hub's cells sit at a median x of 68.8 um and the register core's at 55.5 um,
west of the die's centre at 147.5 um, while the calibration loop's sit at
170.9 um. In the strip the same places would leave tiles 7 and 15 about
500 um from the hub, so the hub, the register core and the calibration loop
must be held at the spine's centre. No class needs an extra pipeline
register.

Hold at FF was not estimated. The pixel and output routes get shorter on
unchanged clocks, so the first layout's flat timing at FF judges them.

Tile budgets
~~~~~~~~~~~~

The tile's port budgets count from the mean clock arrival at its registers
and were set for the base's distances. We compare each with the time that
the top takes outside the tile's pin, in the base and in the strip. For an
input it runs from the tile's mean arrival (late) to the data at the pin,
and for an output from the data's required time at the pin to the next edge
at the tile's mean arrival (early), less the uncertainty. The tile's mean
arrival is the arrival at its clock pin plus the middle of the view's tree
delays.

.. list-table::
   :header-rows: 1

   * - tile ports
     - budget (ps)
     - base, worst tile (ps)
     - strip, worst tile (ps)
     - in the strip
   * - ``rst_n``
     - 330
     - 273.8
     - 203.1
     - within
   * - ``seq_slot``
     - 330
     - 284.9
     - 196.4
     - within
   * - ``csr_sel``
     - 330
     - 373.9
     - 483.8
     - over, flat timing decides
   * - ``csr_we``, ``csr_addr``, ``csr_wdata``
     - 330
     - 491.8
     - 596.0
     - over, flat timing decides
   * - ``cal_select``, ``cal_pixel``
     - 330
     - 520.0
     - 549.0
     - over, flat timing decides
   * - ``scan_in``
     - 445
     - 504.6
     - 659.3
     - over, flat timing decides
   * - ``pix_data``
     - 560
     - 593.5
     - 534.2
     - within
   * - ``csr_rdata`` (output)
     - 320
     - 388.0
     - 543.8
     - over, flat timing decides
   * - ``cal_valid``, ``cal_bin``, ``cal_time`` (outputs)
     - 320
     - 451.3
     - 547.8
     - over, flat timing decides
   * - ``scan_out`` (output)
     - 445
     - 480.3
     - 591.0
     - over, flat timing decides
   * - ``lb_data`` (output)
     - 600
     - 547.2
     - 498.5
     - within

Most of the spine's ports already exceed their budgets in the base. The
budgets assumed 200 ps of wire and a spine register clocked at the tiles'
mean arrival, but the top's registers are clocked about 20 ps later (443.5 to
471.8 ps against 418.7 to 449.9 ps) and the broadcast nets took up to 383 ps.
The tile's logic behind these pins is short, so the base still keeps
141.0 ps or more at them (section Long paths). For ``csr_sel`` into tile 0
the strip leaves about 206 ps of the 360 ps that the tile bus's gate keeps
at its budget (section Clock gating, "Timing of the gates"). The tile's own
sign-off keeps its budgets, and wherever the strip exceeds one, the top's
timing with the tile's view and the flat timing across the hierarchy
decide, as they do for the base. The pixel inputs come back within their
budget in the strip.

Power grid and bumps
~~~~~~~~~~~~~~~~~~~~

The base's grid rules carry over unchanged. Rails on M1 and M2 and M5 straps
serve the spine, the channels and the edge strips, and M8 and M9 cover the
whole die at the base's widths and pitches and land on the tiles' M5 straps.
The bumps follow the flow's rule on the new outline: a 50 um array of 16 um
pads on M9 for each rail, centred on the die, with the ground array half a
pitch above the supply array.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - strip
   * - bumps a rail
     - 6 x 6 = 36
     - 12 x 3 = 36
   * - feed points, VDD and VSS
     - 180 and 144
     - 162 and 162
   * - die area a bump
     - 2,502 um2
     - 2,527 um2
   * - farthest point from a bump, VDD and VSS
     - 63 and 65 um
     - 64 and 65 um
   * - static IR drop at the top
     - 0.82% (sign-off, clean-9)
     - about 0.83% (estimate)
   * - static IR drop in a tile
     - 0.21%
     - 0.21%, the same tile

The block draws the same current through the same number of bumps, and no
point of the strip lies more than 1 um farther from a bump than in the base.
The top's drop should therefore stay at the base's 0.82%, raised by the 1%
more area that each bump feeds to about 0.83%, against 2.0%. With the tile's
0.21% the sum is about 1.04% of the 3% per rail.

Spares
~~~~~~

The spine's groups keep the base's pitch of at most 30 um, so the strip has
ceil(581.85 / 30) = 20 of them, 29.09 um apart (the base's 10 are 29.50 um
apart). A cell in the spine then lies within 29.09 / 2 + 12.15 / 2 =
20.62 um of a group centre, inside the base's bound of 21.9 um, so the bound
stands. The four named groups sit at their units' medians as before.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - strip
   * - spine groups
     - 10, 29.50 um apart
     - 20, 29.09 um apart
   * - distance bound in the spine
     - 21.9 um
     - 20.62 um
   * - groups with the four named
     - 14
     - 24
   * - spare cells and their area
     - 168, 18.4 um2
     - 288, 31.5 um2

The flow first rounded the count to the nearest whole number, which gave 19
groups 30.62 um apart on the strip, and the floorplan check, which holds the
pitch to 30 um, failed the first layout on that. The flow now rounds up,
which leaves the base's ten groups as they were.

Measured on the first layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first routed strip (run strip-1) differs from the estimates above in
these points, which the review of the derivative found (design review,
section "Review of the derivative"). None of them breaks a target.

* The tile clock pins see the edge at 291.3 to 306.9 ps at SS, 29 to 43 ps
  later than estimated, because the base's offset between placed and
  extracted wires does not carry over to a tree of another shape. Flat
  insertion is 500.3 ps and flat skew 42.7 ps at SS, against 590 and 100 ps.
* The tree builder roots the top's own tree among its registers near the
  spine's centre, and the delay chain of five buffers stands there, so the
  pin's net runs 74 um up the channel to it.
* The tile bus hub, the register core and the calibration loop stay where
  the placer puts them (medians at x = 198.8, 160.1 and 315.2 um). Every
  class of paths closes by 135.7 ps or more at SS without holding them, so
  no hold is needed.
* The static IR drop is 0.93% on VSS and 0.89% on VDD (sign-off), against
  about 0.83% estimated.

Two steps of the layout were not in the plan. The spine's placement region
admits only its own group, so the H-tree's buffers join that group, where
the legaliser had moved each inner node up to 37 um into the nearest
channel. Global routing may also take a whole buffer off the delay chain, or
add one, where the top's registers and the tiles' middles lie more than
16 ps apart on routed wires.

Size
----

We synthesized the tile first with four TOT bins, then with three and five,
at SS with the flow's own script and constraints (flops kept by name, no scan).

.. list-table::
   :header-rows: 1

   * - level
     - ``NUM_TOT_BINS``
     - cells
     - area (um2)
   * - tile
     - 3
     - 8,120
     - 1,393
   * - tile
     - 4
     - 8,992
     - 1,573
   * - tile
     - 5
     - 9,884
     - 1,752
   * - top (own cells, tiles as black boxes)
     - 4
     - 5,180
     - 870

``NUM_TOT_BINS`` is 5, the value that brings the tile nearest its planned size.
Even so the tile is about half the 20,000 cells first estimated, and the top's
own logic is about half of 12,000. The arithmetic, the 2,000 coefficient flops
and the delay line are what the function needs, and nothing is added to reach a
size. We therefore restate the planned size as about 10,000 cells a tile and
about 6,000 at the top, some 170,000 placed cells for the block. The tile's
outline follows from its own area (section Floorplan and the tile's floorplan
settings), so the die is smaller than the first plan of about 360 x 370 um.

RTL freeze
----------

The RTL was first frozen at commit ``e6391ee``, after both testbenches passed
on the RTL and on both netlists with their mutants and coverage, and the tile
was signed off. Release 1.0 was signed off on it, and the outlines in section
Floorplan were fixed with it.

Revision 2.0 takes the damped step of release 1.1 into the RTL (section
Functional ECO), and the RTL is frozen again at that commit, ``4a986fb``. The
change is confined to the top: its register core, calibration loop and wiring,
and its assertions, which are now armed by the first reset of their domain.
The tile's RTL is unchanged. From the freeze on, an RTL change needs a reason
from a report, a review or a failing test, and the outlines stay fixed.

Release 2.1 is release 2.0 with the flag ``STATUS.saturated`` added as a
metal-only ECO on the routed top (section Spare cells, "Fix for release 2.1:
saturation flag"). The reason for the change is that an update that
saturated an intercept gave no sign of it at the register port. Its RTL
change is a patch that make applies to a copy, so the frozen RTL, the
constraints and the flow scripts stay as they are and still rebuild the
databases of release 2.0.

Revision 3.0 cuts the block's power where run power-1 put it (section Clock
gating): the tile's ranks and delay line, and the held registers of the bus
and register units, load through clock gates. It also takes
``STATUS.saturated`` into the RTL with the function of release 2.1's
metal-only ECO, so the top's spare cells are all free again. The RTL is
frozen again at commit ``0444377``, which ends these changes, with run
power-1 as the reason. Its last change only packs or splits the tile's rank
arrays whose elements load from different gated clocks, which the sign-off's
RTL check could not read. The outlines are unchanged.

Functional ECO
--------------

Release 1.1 added the damped step (section Top, entry "Damped step") as a
functional ECO on the routed top of release 1.0, which had no spare cells. The
fan-in cones of the changed registers were synthesized from a patched copy of
the RTL and copied into the released database (177 cells, with 44 gates of
the old cones swept and 2 cells added by repair). They were placed in the
spine with every released cell locked and routed incrementally, which gave
new placement and wiring on every layer. The ECO'd top had a sign-off
configuration of its own, with a frozen table of the released top, and was
signed off with the released tile in run clean-5.

Revision 2.0 rebuilds both levels from the RTL that holds the change, on the
outlines, pins, floorplan, power grid and clock plan of release 1.x, and adds
the spare cells. The ECO stage's scripts stay in the flow for a later change
that the spares cannot serve.

Verification
------------

A bit-exact reference model of the whole block comes before the RTL. The
top-level testbench is written from this specification and the interface note,
not from the RTL, and checks every output word against the model, on RTL and on
both netlists. The tile has its own testbench, from the same documents, so that
its gate-level and mutant runs stay at tile size. Both print ``FIGURE
latency_min_cycles N`` and ``FIGURE latency_max_cycles N``, measured on every hit
word. The top's sustained workload hits every pixel in every crossing and prints
``FIGURE hits_per_crossing N``. SystemVerilog assertions cover the fixed latency,
the register-port handshake, the four-phase crossing and the tile bus.
