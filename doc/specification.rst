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

Tile bus hub and arbiter
   One arbiter owns the tile bus and the top's registers. Its clients are the
   register port and the calibration loop's intercept read-modify-write. The bus
   is registered and has a fixed latency (Interface, section "Tile bus"). The
   top ORs the sixteen ``csr_rdata`` words into one register.

Calibration loop
   The tap words of the sixteen tiles are ORed into the top's tap register. The
   next register holds the residual's histogram address (TOT bin and residual
   bin). The histograms are ``NUM_TOT_BINS`` x 32 counters of 12 bits (160 with
   5 bins), each behind its own clock gate, with one shared read, increment and
   write path that takes one tap hit every cycle. The selected pixel hits once a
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
reset reaches the tiles through a registered tree (one register at the spine's
centre and one per tile). Only control registers and hit flags are reset.
Coefficients, thresholds and datapath registers are not. The minimum lengths (16
``clk`` cycles and 4 ``cfg_clk`` cycles) cover the synchroniser, the tree, the
tile's pipeline flags and the handshake levels with margin.

Scan
----

Full scan uses four chains in every tile and four in the top, 68 in all (tile t
on bits 4t to 4t + 3, the top on 64 to 67). Top chain 67 holds the ``cfg_clk``
flops alone, so no chain changes clock. Every clock gate's test enable is
``scan_en``. No chain ends on a synchroniser's first stage. The RTL declares the
scan ports and ties the scan outputs to 0. Flops are swapped for scan flops after
the floorplan and stitched by location after a first global placement.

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

Functional ECO
--------------

The damped step (section Top, entry "Damped step") is built as a functional ECO
on the routed top of release 1.0, the way a late change is taken on a signed-off
block. The released tile and its views are reused as they are.

* The patch ``eco/eco1.patch`` is applied to a copy of the RTL, and the patched
  top is synthesized with the release's script and settings.
* The changed registers are named in the ECO's settings: the two new flops of
  ``CAL_CONTROL.step_shift``, ``read_data[9:8]`` of the register core and the
  twelve bits of ``intercept_write``. Their fan-in cones in the patched netlist,
  traced back to register outputs, ports and tile pins, are copied into the
  released database (177 cells, 250 nets). Gates of the old cones that nothing
  reads any more are swept (44 cells).
* The new flops are scan flops. Each one takes the clock leaf and scan enable of
  the nearest top flop on ``clk`` and joins that flop's chain just ahead of it.
* The new cells are placed in the spine at the mean place of the pins that they
  connect to, with every other cell locked, so no released cell moves. Only the
  fill cells in the way are taken out, and put back where no new cell landed.
* The touched nets are routed incrementally: new nets, nets that gained or lost
  pins, the clock leaves with new sinks and the scan nets.
* New paths are repaired on global routes with every released cell and net kept
  from the repair, so that only new cells are sized or added.
* Fill, supply connection, the netlist and the GDS follow as in the release.

The ECO has its own sign-off configuration. It includes the same locked limits,
and its frozen table keeps the ports, pins, pin order, outline, placement and
clock tree of the released top, with the added and removed cells listed. Its
goals on the number of added cells and rerouted nets were set from the cone size
of the patched synthesis before the ECO was laid out.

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

The RTL is frozen at commit ``e6391ee``, after both testbenches passed on the
RTL and on both netlists with their mutants and coverage, and the tile was
signed off. From there on, an RTL change needs a reason from a report, a review
or a failing test. The outlines in section Floorplan are fixed with it.

Release 1.0 was signed off on the frozen RTL. Release 1.1 adds the damped
calibration step as a functional ECO on the released top. The frozen RTL in
``rtl/`` stays as it is, so that the released databases can still be rebuilt,
and the change is the patch ``eco/eco1.patch``, which make applies to a copy.
It touches only the top's register core, calibration loop, hub assertion and
wiring. The tile is not changed. The layout change is a scripted stage on the
released top's routed database (section Functional ECO).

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
