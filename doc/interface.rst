Interface
=========

This note defines what is seen at the ports and registers of ``twc_top`` and
``twc_tile`` in releases 2.1 and 3.0, which are the same at their ports. The
clock gating of release 3.0 changes no port or register in any cycle. It is
the reference for the testbenches and the reference model.
Cycle numbers count rising edges of ``clk`` unless a ``cfg_clk`` cycle is named.
"Edge n" is the rising edge that ends cycle n, and a register "loaded at edge n"
shows its new value during cycle n + 1.

Ports of the top
----------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - bits
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 0.891 ns
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``bx_strobe``
     - in
     - 1
     - ``clk``
     - bunch-crossing strobe, one cycle wide
   * - ``pix_data``
     - in
     - 480
     - ``clk``
     - tile t uses bits 30t + 29 to 30t
   * - ``lb_data``
     - out
     - 512
     - ``clk``
     - tile t drives bits 32t + 31 to 32t
   * - ``cfg_clk``
     - in
     - 1
     -
     - register-port clock, 10 ns, asynchronous to ``clk``
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - register-port reset, active low
   * - ``reg_req``, ``reg_we``
     - in
     - 1 each
     - ``cfg_clk``
     - request and write flag
   * - ``reg_addr``
     - in
     - 16
     - ``cfg_clk``
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - ``cfg_clk``
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``cfg_clk``
     - one cycle wide, ends an access
   * - ``reg_rdata``
     - out
     - 32
     - ``cfg_clk``
     - read data, valid with ``reg_ack``
   * - ``scan_en``
     - in
     - 1
     - static in ``func``
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 68 each
     - ``shift``
     - tile t uses bits 4t to 4t + 3, the top bits 64 to 67

Pixel words
-----------

Each tile takes one 30-bit word per cycle from its bits of ``pix_data``.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 29
     - hit flag
   * - 28:19
     - calibration code (unsigned)
   * - 18:10
     - TOT code (unsigned)
   * - 9:0
     - TOA code (unsigned)

The words of one bunch crossing arrive in 28 consecutive cycles. Slots 0 to 15
carry pixels 0 to 15, and slots 16 to 27 are idle. A word is a hit when its hit
flag is 1 and its slot is a pixel slot. Words in idle slots are ignored, whatever
they hold.

Bunch-crossing strobe
---------------------

``bx_strobe`` is high for exactly one cycle, three cycles before pixel 0's word.
If the strobe is high in cycle s, pixel p's word is at ``pix_data`` in cycle
s + 3 + p. The next strobe is due in cycle s + 28.

* After a core reset the block is unaligned and treats every slot as idle, so
  every word before the first strobe is dropped. A strobe while ``rst_n`` is low
  or in the first four ``clk`` cycles after it rises is ignored, and so is one
  in the fifth cycle when the rise comes close enough to a clock edge that the
  reset synchroniser takes a cycle more.
* The first strobe aligns the slot count. Pixel 0 of the crossing that it
  announces is the first word that can be a hit. No error is flagged.
* A strobe in the cycle where it is due changes nothing.
* A strobe at any other cycle realigns the count, so that the word three cycles
  later is pixel 0, and sets the sticky bit ``STATUS.strobe_error``. The words in
  the two cycles after such a strobe are labelled by the old alignment.
* A missing strobe leaves the count running, and no error is flagged.
* A strobe that is high for k cycles counts as k strobes.

Output words
------------

Each tile drives one 32-bit word per cycle on its bits of ``lb_data``. The
pixel word at the pins in cycle n is loaded into the tile's input register at
edge n, and its output word is loaded into the output register at edge n + 28,
exactly 28 cycles later, for every slot. The output word is on ``lb_data``
during cycle n + 29.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31
     - hit flag
   * - 30:27
     - pixel index
   * - 26:12
     - corrected time (signed ps)
   * - 11:3
     - TOT code
   * - 2
     - time saturated
   * - 1
     - calibration code zero
   * - 0
     - even parity, the XOR of bits 31:1

When the word is not a hit, all 32 bits are 0. The arithmetic is defined in the
specification, section "Corrected time".

Register port
-------------

The port lives in the ``cfg_clk`` domain. Every signal is sampled and driven on
the rising edge of ``cfg_clk``.

1. The master raises ``reg_req`` with ``reg_we``, ``reg_addr`` and (for a write)
   ``reg_wdata``, and holds all of them until it samples ``reg_ack`` high.
2. The block accepts the request in a cycle when ``reg_req`` is high and the port
   is idle. It performs the access in the core domain.
3. ``reg_ack`` is high for exactly one cycle. In that cycle ``reg_rdata`` holds the
   read data (0 after a write). In every other cycle ``reg_rdata`` is 0.
4. The master may change the inputs in the cycle after ``reg_ack``. If ``reg_req``
   is still or again high once the port is idle, that is a new access.

An access takes about four ``cfg_clk`` cycles plus a few ``clk`` cycles. Outside
the resets it takes at most 4 ``cfg_clk`` cycles plus 30 ``clk`` cycles (67 ns
at the specification's clocks) from the edge at which the request is accepted
to the edge that drives ``reg_ack`` high, whatever the pixel traffic and the
calibration loop do. The longest case is an access that waits for an intercept
read-modify-write. A master can set its time-out from that figure, but must not
rely on a fixed count. Accesses are done one at a time and in order. Reads have
no side effects, so a repeated access is harmless.

``cfg_clk`` may stop between accesses, after ``reg_ack`` and before the next
request. It must run during an access and while ``cfg_rst_n`` is low.

The request crosses to the core domain as a level through a two-flop
synchroniser, the address and data cross as words that are held while the level
is high, and the acknowledge level returns the same way (a four-phase
handshake). The core acknowledges only an access that it took. When the request
level falls during an access, as it does on a register-port reset, the core
completes the access without an acknowledge and takes a level that is high
again as a new access. The acknowledge level falls only after the request level
has, on a core reset as well, so the read data cannot change while the front end
may sample it. The core takes no request while it sees ``cfg_rst_n`` low through
a synchroniser of its own, because the front end's reset acts only at the third
``cfg_clk`` edge.

Register map
------------

Addresses are word addresses. ``reg_addr[15:14]`` selects the space.

.. list-table::
   :header-rows: 1

   * - ``reg_addr``
     - name
     - access
     - bits
   * - 0x0000
     - ``CAL_CONTROL``
     - read, write
     - [31:28] tile, [27:16] count, [9:8] step_shift, [7:4] pixel, [0] enable
   * - 0x0001
     - ``CAL_REFERENCE``
     - read, write
     - [14:0] reference time (signed ps)
   * - 0x0002
     - ``STATUS``
     - read, write 1 to clear bits 1 and 4
     - [31:16] updates, [4] saturated, [3] updating, [2] collecting,
       [1] strobe_error, [0] aligned
   * - 0x0003
     - ``HIT_COUNT``
     - read
     - [11:0] hits counted in the current collection
   * - 0x0100 + 32b + k
     - ``HISTOGRAM[b][k]``
     - read
     - [11:0] count of TOT bin b, residual bin k
   * - 0x8000 + 1024t + a
     - tile t, word a
     - read, write
     - [15:0] tile word, see below

Bits not listed read 0 and are ignored on writes. Any other address reads 0 and
ignores writes. All top registers are cleared by the core reset.

``STATUS.updates`` counts completed calibration updates, modulo 65,536.
``STATUS.collecting`` is high while ``CAL_CONTROL.enable`` is 1 and no update
runs, the 24 cycles after a clear included.
``STATUS.updating`` is high from the hit that completes the count until the
clear that ends the update.

``STATUS.saturated`` is a sticky flag. It is set when an update writes back an
intercept whose sum was saturated (section "Update"), and it is unrelated to
the time saturated bit of the hit words. The flag is loaded at edge b + 5 of
the read access of that intercept's read-modify-write, counted as in section
"Tile bus", which is one edge after the top loads the read data. The write
back of the saturated value follows. A write of ``STATUS`` with bit 4 at 1
clears the flag, and a write with bit 4 at 0 leaves it. Bit 1 clears only ``strobe_error`` and bit 4
only ``saturated``, so the two can be cleared apart or together. Release 2.0
has no such flag, and there bit 4 reads 0 and is ignored on writes.

Tile words
----------

A tile word address has 10 bits. Words are read back zero-extended. Bits above a
word's width are ignored on writes.

.. list-table::
   :header-rows: 1

   * - address
     - word
     - bits
   * - 0x000 + p
     - offset of pixel p
     - 13, signed ps
   * - 0x100 + 8p + b
     - slope of pixel p, TOT bin b
     - 9, signed, 8 fraction bits
   * - 0x200 + 8p + b
     - intercept of pixel p, TOT bin b
     - 12, signed ps
   * - 0x300 + k
     - threshold k
     - 16, unsigned ps

Here p is 0 to 15, b is 0 to ``NUM_TOT_BINS`` - 1 and k is 0 to
``NUM_TOT_BINS`` - 2. Other addresses read 0 and ignore writes. Coefficients and
thresholds are not reset and must be written before hits are used.

Tile bus
--------

The top drives the tiles from registers in the core domain. An access is one
cycle with ``csr_sel`` high for one tile.

.. list-table::
   :header-rows: 1

   * - event
     - edge
   * - top loads ``csr_sel``, ``csr_we``, ``csr_addr``, ``csr_wdata``
     - b
   * - tile loads its bus input register
     - b + 1
   * - a written word changes
     - b + 2
   * - tile loads ``csr_rdata`` (0 when not selected for a read)
     - b + 3
   * - top loads the OR of all ``csr_rdata``
     - b + 4

The top issues at most one access at a time and waits for the read data before
the next one.

Calibration tap
---------------

The tile registers ``cal_select`` and ``cal_pixel`` at its input. For a hit that
was loaded into rank 0 at edge n, the tap register is loaded at edge n + 15. It
shows ``cal_valid`` high with ``cal_bin`` and ``cal_time`` when the tile is
selected and the hit's pixel equals ``cal_pixel``. Otherwise all three are 0.
``cal_time`` is the corrected time of the hit's output word, after the clamp,
so a saturated hit's residual is taken from -16,384 or +16,383.

Requests that meet
------------------

Coefficient write against the pipeline
   A hit uses the coefficient words of its pixel and the thresholds as they stand
   when it reads them, between ranks 1 and 13. A word written at edge w (b + 2 of
   its bus access) is used by every hit loaded into rank 0 at edge w or later, and
   not by any hit that left rank 13 before edge w. A hit in ranks 1 to 13 at edge w
   uses either the old or the new value of that word, whole. For a register-port
   write the edge w is not fixed against the pixel stream, because of the crossing.

Register port against a calibration update
   One arbiter in the core domain orders every register-port access (to top
   registers and to tiles) and every intercept read-modify-write of the
   calibration loop. A read-modify-write holds the tile bus from its read to its
   write, so a register-port access waits for it and is performed after it. A
   register-port access that arrives first is performed first. When both arrive
   in the same cycle, the register port goes first.

Settings write during an update
   A clearing write (listed under the calibration loop below, and every write
   of ``CAL_CONTROL`` is one) cancels the rest of an update: no further median
   scan and no further intercept write are started, and the update is not
   counted in ``STATUS.updates``. An intercept read-modify-write that has
   started completes first. The tile bus is released between TOT bins but not
   after the last one, so a write that waits for the last read-modify-write of
   an update is performed after the update has been counted. The histograms
   then clear. A TOT bin whose read-modify-write completed keeps its effect on
   ``STATUS.saturated`` even when the rest of the update is cancelled and the
   update is not counted.

Flag clear against a set
   A clear and a set of ``STATUS.saturated`` never fall on the same edge, so no
   order between them is defined. A write of ``STATUS`` is performed while the
   register port holds the tile bus, and it clears the flag at the edge at
   which the port gives the bus back. For each intercept read-modify-write the
   calibration loop holds the bus from its grant, before edge b of the read,
   until after edge b' + 4 of the write, whose bus registers are loaded at
   edge b' = b + 6. The flag is set at b + 5, inside that span. A ``STATUS`` write that arrives meanwhile waits and
   is performed after the write back, so it clears a flag that the
   read-modify-write has just set. Because the bus is released between TOT
   bins, a later TOT bin of the same update can set the flag again.

   A set that falls between a read of ``STATUS`` and the clearing write is
   lost without a trace. Software that must see every saturation clears the
   flag while ``CAL_CONTROL.enable`` is 0, because no update can then run.

Clear against a hit
   A clear takes priority over a tap hit at the same edge. That hit is dropped,
   and when it would have completed the count no update starts.

Histogram read against collection
   A read returns the bin's value in the core cycle when the read is performed.
   Whether a hit that arrives in the same cycle is included is free. Reads never
   change the histograms, and the read has a path of its own, so a tap hit in
   every cycle does not delay it.

Two writes to one word
   Writes are performed in the order in which they were accepted, so the last
   one stands.

Calibration loop
----------------

The loop runs on one pixel, selected by ``CAL_CONTROL.tile`` and
``CAL_CONTROL.pixel``, while ``CAL_CONTROL.enable`` is 1.

Collection
   For each tap hit, the residual is ``cal_time`` minus ``CAL_REFERENCE``, and its
   histogram bin is floor(residual / 4) + 16, clamped to 0 to 31. The bin of TOT
   bin ``cal_bin`` is incremented, and so is ``HIT_COUNT``. When ``HIT_COUNT``
   reaches ``CAL_CONTROL.count``, collection stops and an update starts. A count
   of 0 never starts an update. With a count of 0, counting stops at 4,095 hits,
   and ``HIT_COUNT`` and the bins hold until the next clear.

Update
   For each TOT bin b in order 0, 1, and so on, whose histogram holds n > 0 hits,
   the median bin m is the smallest k for which the sum of bins 0 to k is at least
   (n + 1) / 2, rounded down (the lower median). The full step is
   4 x (m - 16) ps. The intercept of the selected pixel and TOT bin b moves by
   the full step divided by 2 to the power ``CAL_CONTROL.step_shift`` (1, 2, 4
   or 8) and rounded toward zero (the damped step). The damped step is added to
   the intercept that was read, and the sum is saturated to -2048 and +2047. A sum
   below -2048 or above +2047 sets ``STATUS.saturated``, even when the intercept
   already stood at that limit. A sum of exactly -2048 or +2047 is not saturated
   and leaves the flag as it is. A
   damped step is never larger in magnitude than the full step and never of
   the other sign. At a divisor of 8, full steps of -4 and +4 ps (m = 15 and
   17) move nothing and -12 ps moves -1 ps. A TOT bin with hits is read and
   written back even when its step is 0. TOT bins with no hits are left alone.
   ``STATUS.updates`` then counts one, the histograms clear and collection
   starts again. With ``step_shift`` at 0 every step is the full step.

Damping field
   ``CAL_CONTROL.step_shift`` is written with the rest of the register, reads
   back as written and is cleared by the core reset. Because every write of
   ``CAL_CONTROL`` clears the histograms and cancels the rest of an update, the
   steps of an update always use the value that stood when its collection
   started. A write that waits for an intercept read-modify-write in progress
   (section "Requests that meet") lets that write complete with the old value.
   Release 1.0 had no such field and ignored bits 9:8, so software written for
   it keeps its behaviour only if it writes them as 0.

Clear
   Every histogram bin and ``HIT_COUNT`` clear at once on a core reset, on every write to
   ``CAL_CONTROL`` or ``CAL_REFERENCE``, on every register-port write to a
   coefficient of the selected pixel or to a threshold of the selected tile, and
   at the end of every update.

Ignored taps
   Tap hits that reach the top's tap register in the 24 cycles after a clear
   (edges c + 1 to c + 24 for a clear at edge c) are not counted, and hits that
   are between the tap register and the histograms at the clear are dropped, so
   that no hit corrected with an old intercept, an old coefficient or for an old
   pixel lands in the new histogram. The specification derives the length. Tap
   hits are also not counted while the loop is disabled and from the hit that
   completes the count until the clear that ends the update.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it clears
   * - ``rst_n``
     - 16 ``clk`` cycles
     - the slot sequencer (unaligned), every hit flag in the tiles (so
       ``lb_data`` is 0 from the eighth cycle of the reset on), the tile bus,
       all top registers (the flags of ``STATUS`` among them), the histograms
       and the core side of the handshake, whose acknowledge level stays high
       until the request level falls
   * - ``cfg_rst_n``
     - 4 ``cfg_clk`` cycles
     - the register-port front end and the request side of the handshake

Both resets are asserted asynchronously at the pins and act synchronously
through two-flop synchronisers in their own domains, so the clock must run while
a reset is held. ``cfg_rst_n`` also passes a synchroniser in the ``clk`` domain,
through which the core takes no register-port request while it is low.
Coefficients and thresholds keep their values through either reset.

Core reset alone
   ``lb_data`` goes to 0 and stays 0 until the first strobe after the reset
   aligns the block. An access in progress at the register port is not accepted by
   the core while it is in reset. It waits and is performed after the reset. A
   write that reached a tile before the reset may be performed again, which leaves
   the same value. A write to a top register that the core performed just
   before the reset may be cleared by it and not performed again, because the
   front end may already have taken its acknowledge. Such a register then
   reads 0, so top registers must be written again after every core reset. An
   acknowledge that the core raised before the reset stays high until the front
   end has taken it, and the read data that it returns is from before the
   reset.

Register-port reset alone
   ``reg_ack`` can still be high at the first three ``cfg_clk`` edges after
   ``cfg_rst_n`` falls, ending the access in progress with its read data. From
   then on it stays 0 until the reset ends, and the front end returns to idle.
   An access in progress may or may not have been performed in the core. The
   core completes it without an acknowledge, because it sees the request level
   at 0, so the handshake returns to idle and the next request is a new access.
   The core's traffic is not disturbed. The top registers keep their values,
   and the sticky flags ``STATUS.strobe_error`` and ``STATUS.saturated`` stay
   as they are, because they live in the core domain.

Access after a reset
   A request that is high in the first ``cfg_clk`` cycle after a reset ends is
   accepted as soon as the front end is out of reset, and is performed once the
   core is out of reset and sees ``cfg_rst_n`` high.
