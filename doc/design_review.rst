Design review
=============

The plan was reviewed twice against the requirements before the RTL was
written, by reading it and working concrete cases through it. The damped
calibration step of release 1.1 was reviewed the same way, on the changed
sections of the specification and the interface note, before its patch was
written. The table keeps
each finding with its failing case, the fix now in the specification, and the
test or run that covers it. Bench runs are named by their plusargs (the top
bench ``twc_top_tb`` and the tile bench ``twc_tile_tb``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - The rank budget allowed 80 ps for clock-to-output and setup and nothing
       for skew. An RVT scan flop at SS takes about 112 ps and 35 ps, and local
       skew about 25 ps, so only about 650 ps of logic remain. A five-rank
       reciprocal (830 to 1,140 ps a rank) then fails setup.
     - high
     - Budget restated at about 650 ps of logic. The reciprocal takes eight
       ranks, about two full-width steps each, and the delay line gives up the
       ranks, so the latency stays 28.
     - Placed timing of the tile at SS (runs table), and the stage-balance
       script after routing.
   * - R2
     - Histograms cleared only after an update. After reset the counters hold X
       in RTL or random values in a netlist, and from all ones every intercept
       moves by -4 ps. A pixel changed in mid-run inherits the old samples.
     - high
     - All bins and the hit count clear in one cycle on core reset, on loop
       enable, on settings writes and after each update. The pixel is latched
       at run start.
     - Top bench ``calibration`` on RTL and in gate simulation from random and
       all-ones starts, and the mid-run pixel change in ``calibration``.
   * - R3
     - A count above 4,095 lets a 12-bit bin saturate. 14,000 hits with a true
       median in bin 16 then read the median in bin 20, a lasting 16 ps error.
     - medium
     - The count is 12 bits (1 to 4,095), so no bin can overflow.
     - Top bench ``calibration``, a run at the full count with every hit in one
       residual bin.
   * - R4
     - A hit corrected with the old intercept before the last update write can
       reach the tap after the clear and land about 10 bins off in the new
       histogram.
     - medium
     - Taps are ignored for a fixed window after the last write (now after
       every clear, see S4).
     - Top bench ``calibration`` (back-to-back updates against the model) and the
       RTL assertion that no histogram increment falls inside the window.
   * - R5
     - After a core reset the slot counter restarts at 0 while the matrix is at
       another slot, so words carry the wrong pixel index, and the first correct
       strobe flags an error after every reset.
     - medium
     - The sequencer is unaligned after reset, every slot is idle until the
       first strobe, and that strobe aligns without an error.
     - Top bench ``strobe``, reset released at every slot phase in mid-traffic.
   * - R6
     - With port budgets only in ``func``, ``scan_out`` has no output delay in
       ``func`` and the functional ports none in ``shift``, so the checks for
       unconstrained endpoints fail in both modes.
     - high
     - The locked budgets stay on ``func``, and the SDC of every mode gives
       every port a delay.
     - ``signoff run --early`` in CI for both levels and both modes.
   * - R7
     - A 32-bit tile bus leaves 16 unread inputs and 16 constant outputs per
       tile, and a 3-bit ``cal_bin`` has a constant bit with 4 bins. The same
       holds for unused bits of the register port.
     - medium
     - The tile bus is 16 bits, ``cal_bin`` is $clog2(``NUM_TOT_BINS``) bits,
       and the top's registers are packed to use every bit of both words.
     - The structure check at both levels.
   * - R8
     - The locked cell counts are twice the estimates, so with the size check's
       ratio of 1.5 a netlist three times the estimate passes.
     - medium
     - Not adopted. The counts in the requirements are estimates, and synthesis
       settings alone move a count by about half. The locked figure is a ceiling
       against a runaway netlist. The planned size is reached with
       ``NUM_TOT_BINS``, and the design is neither padded nor cut.
     - First synthesis cell counts in the specification (section Size) and the
       README.
   * - R9
     - With the reciprocal widened, the rest of the arithmetic (about 2.2 to
       2.9 ns of logic) over seven ranks gives 310 to 420 ps a rank, under the
       stage-balance floor.
     - high
     - The remaining arithmetic is packed into five ranks (9 to 13).
     - Per-rank path report from the placed tile, and the stage-balance script
       after routing.
   * - R10
     - The outline was sized from the synthesized area, so growth through the
       tree, hold repair and taps would end the routed tile at 63 to 69%.
     - medium
     - 58% is measured on the routed tile, and the outline is sized from the
       expected routed area, then fixed at RTL freeze from the measured growth.
     - The floorplan check on the placed tile, and the utilisation script on
       the routed tile.
   * - R11
     - With ``NUM_TOT_BINS`` as a module parameter the top would instantiate
       the tile with an override, which a hardened block forbids.
     - medium
     - The bin count is a package constant that both levels read, and the tile
       is instantiated bare.
     - The levels check at the top.
   * - R12
     - The top's trunk and H-tree need about 310 ps with RVT buffers, not the
       250 ps planned.
     - low
     - Plan restated at about 300 ps at the top and 180 ps in a tile, about
       510 ps in all, under 590 ps.
     - The insertion-delay script on the flat routed design.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - S1
     - The plan did not say which word comes with ``bx_strobe``. If pixel 0
       comes with the strobe, the count reaches rank 0 two cycles late, so
       pixels 0 and 1 of the first crossing are dropped, and after a strobe 30
       cycles after the last they leave tagged as pixels 2 and 3.
     - high
     - The strobe is one cycle wide and leads pixel 0 by exactly three cycles,
       the depth from the strobe pin to rank 0, so the first alignment and each
       realignment take effect at the next pixel 0 with no word lost or
       mislabelled.
     - Top bench ``strobe`` (first strobe, early and late strobes, missing
       strobe, reset at every slot phase), checked against the model.
   * - S2
     - A register-port write to the selected pixel's intercept during a run does
       not clear the histogram, so the next update adds the old median on top of
       the corrected value (40 ps becomes 80 ps).
     - high
     - Every register-port write to a coefficient of the selected pixel, or to a
       threshold of its tile, clears the histograms and the hit count and starts
       the ignore window.
     - Top bench ``calibration``, a coefficient write to the selected pixel in
       mid-run.
   * - S3
     - A settings write during the median scan clears the counters being
       scanned, so the scan never finds its median and the loop hangs or moves
       the intercept by about +60 ps.
     - medium
     - A clearing write or a disable during an update cancels the remaining
       scans and intercept writes before the clear. A read-modify-write that has
       started completes.
     - Top bench ``calibration``, a reference write during the scan.
   * - S4
     - After a pixel change the old pixel's hits still on their way to the top
       are counted for the new pixel, and the ignore window ended at the tap, so
       it missed the top's own registers.
     - medium
     - The ignore window starts after every clear and is measured at the top's
       tap register (24 cycles against a depth of 17), and hits between the tap
       register and the histograms at a clear are dropped.
     - Top bench ``calibration``, a pixel change in mid-run with a count of 1,
       and the RTL assertion on the window.
   * - S5
     - The picosecond value of the median bin was not defined. The lower edge
       leaves a 1 ps residual settled, and the bin centre makes the intercept
       swing by 2 ps on every update.
     - medium
     - The move is 4 x (median bin - 16) ps, the bin's lower edge, which also
       bounds a step at 64 ps.
     - Top bench ``calibration``, every residual at +1 ps leaves the intercept
       unchanged, and the reference model's unit tests.

Review of the damped step
-------------------------

The step arithmetic and the saturation were found sound for all 128 pairs of
median bin and ``step_shift``, and for intercepts at and next to both ends.
The findings below are places where the text left a bit-exact outcome open.
All of them describe behaviour that release 1.0 already had, except E3, E4
and E7, so the fixes are to the documents, and the RTL patch adds one
assertion (E6).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - E1
     - A ``CAL_CONTROL`` write that waits for the last intercept
       read-modify-write of an update. The cancel rule named only further
       scans and writes, so ``STATUS.updates`` could read k or k + 1.
     - medium
     - The interface note states that an update cancelled by a clearing
       write is not counted, and that the bus is held from the last bin's
       read to the end of the update, so a write that waits for it lands
       after the update is counted.
     - Top bench ``damped``, ``CAL_CONTROL`` written 60 and 130 cycles after
       the hit that completes the count, with hits in every TOT bin: each bin
       keeps its intercept or takes the old step, in bin order, and the update
       counts only when every bin moved.
   * - E2
     - ``rst_n`` asserted while a ``CAL_CONTROL`` write is in progress. With a
       long reset the write can be performed, cleared by the reset and not
       performed again, so the register reads 0. The text predicted only the
       written value.
     - medium
     - The interface note, section "Core reset alone", states that such a
       write may be lost and that top registers must be written again after
       every core reset.
     - No bench case yet. The documents now allow both outcomes, and the
       top bench's ``resets`` run still performs accesses only between
       resets.
   * - E3
     - "Never larger than the full step" is false for negative steps read as
       signed numbers (m = 0 at shift 1 gives -32 against -64).
     - low
     - Reworded as "never larger in magnitude".
     - Reference model unit tests over every median bin and shift.
   * - E4
     - The only example (+4 ps at a divisor of 8 moves nothing) does not tell
       rounding toward zero from an arithmetic shift. They differ at shift 3
       for every odd m below 16 (m = 13 gives -1 ps, not -2 ps).
     - low
     - Examples added for m = 15, 17 and 13 at a divisor of 8.
     - Top bench ``damped``, m = 15 and 17 at shift 3 (no move) and m = 13 at
       shift 3 (-1 ps), checked against the model, and the model's unit tests
       over every median bin, shift and both limits.
   * - E5
     - The cancel rule named a clearing write "or a write of ``CAL_CONTROL``
       with enable 0", which reads as if a write that changes only
       ``step_shift`` did not cancel.
     - low
     - Reworded: every write of ``CAL_CONTROL`` is a clearing write.
     - Top bench ``damped``, the two writes of E1, which change only
       ``step_shift`` (3 to 0 and 2 to 1).
   * - E6
     - A clear and the hit that completes the count at the same edge. The
       text did not say whether an update on cleared histograms starts.
     - low
     - The interface note states that the clear wins, the hit is dropped and
       no update starts. The pins cannot place both on one edge.
     - RTL assertion ``clear_beats_completion``, in every bench run of the
       patched RTL.
   * - E7
     - Software written for release 1.0 that sets bits 9:8 of ``CAL_CONTROL``
       now gets damped steps.
     - low
     - The register map says that such software must write 0 there.
     - Top bench ``damped``, read-back of every ``step_shift`` and updates at
       shift 0 and 3 against the model.
