Design review
=============

The plan was reviewed twice against the requirements before the RTL was
written, by reading it and working concrete cases through it. The damped
calibration step of release 1.1 was reviewed the same way, on the changed
sections of the specification and the interface note, before its patch was
written. The spare cells of base revision 2.0 were reviewed against the flow,
the project's checks and the routed layouts of release 1.1. The metal-only
fix of release 2.1 was reviewed against release 2.0 as built, and four faults
of release 3.0's register port against its RTL. Each table keeps
the findings with their failing case, the fix or the reason for none, and the
test or run that covers them. Bench runs are named by their plusargs (the top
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
     - Top bench ``resets``: a 16-cycle core reset started at every clk
       cycle from 8 cycles before ``reg_req`` rises to 8 cycles after the
       access settles, for a ``CAL_CONTROL`` and a ``CAL_REFERENCE`` write
       over the complement of the new value. Each access gets one
       acknowledge, the register reads the written value or 0 and nothing
       else (0 when the write was acknowledged before the reset), and each
       sweep gives both outcomes. The check fails on a copy of the RTL
       without ``cal_reference``'s reset.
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

Review of the spare cells
-------------------------

Base revision 2.0 adds spare cells to both levels (specification, section
Spare cells). A first reading of the spare-cell design against the flow's
scripts, the project's own checks and the sign-off command's notes found V1
to V5 before the design entered the specification. A second review worked
cases through the specification's sections Spare cells, Floorplan, Scan and
Clocks against release 1.1 as built in run clean-5: the routed tile, the
routed ECO'd top, their chain lists and their sign-off timing tables. Its
delays are static timing at SS with the kit's wire values, half on M2 and
half on M3. It found W1 to W9.

The second review found the group's content and area, both distance bounds,
the chain bands and lengths with spares, the clock sinks, skew and insertion
delay, the utilisation with spares and the tie loads sound. In a trial on a
small design, FIRM status kept a flop's size and place through timing repair
and detailed placement, and a spare flop in a chain with a tie and spare
gates passed equivalence. No flow had been run with spares, and the clock
tree, stitching and routing with them are first checked on the build of
revision 2.0.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - V1
     - The clone check counts every flop of the final netlist that synthesis
       did not write as a clone. Each tile has sixteen spare flops (4 x 4
       grid) with no origin register and a tied data input, so the check
       would fail on every one of them, at the tile and at the top.
     - high
     - The clone check reads the flow's spare list. A listed spare flop is
       not a clone, but it must be on a chain with its data input tied.
     - The clone check on the routed tile and top, and its failing case with
       one spare flop left off the list (``make test-check-clones-spares``).
   * - V2
     - A keep setting on a spare flop stops the tree builder, which treats it
       as a kept sink. "No stage may remove, resize or use a spare" can
       therefore not be had from one setting made before the clock tree.
     - high
     - Gates, ties and tie nets take the keep setting as they are made. Flops
       are held by FIRM status until the tree is built and take the keep
       setting right after it. The routed layout is compared spare by spare
       with the list.
     - The floorplan and scan check's comparison of every spare (cell, place,
       status, tie nets, open outputs) on the placed and routed layouts of
       both levels, and the flow's own comparison at the finish stage.
   * - V3
     - With groups at the four named places only, the per-tile sequencer
       copies and reset registers beside the far tile column (x about 223 um)
       lie some 76 um from a spare. That is about 150 um of wire out and
       back, some 65 ps at the kit's average wire RC, while the top closes
       at +26.5 ps of setup slack.
     - high
     - Ten groups along the whole spine at a pitch of 29.5 um as well as the
       four named groups, and the 21.9 um bound in the specification.
     - The check's spacing count on the top, with the worst distance measured
       on the placed and routed top.
   * - V4
     - The group beside the register port's front end (``cfg_clk``) would
       hold a ``clk`` flop. A fix there would add an unsynchronised crossing,
       or put a ``cfg_clk`` flop on a ``clk`` chain against the shift mode's
       hold exception between the clocks.
     - high
     - That group holds a ``cfg_clk`` flop on the ``cfg_clk`` tree, stitched
       onto chain 67.
     - The scan shift through chain 67 with the spare in (own scan shift
       check), the floorplan check's chain-domain test and the sign-off's
       crossings check.
   * - V5
     - The floorplan and scan check could not run on the top. It had no
       chain settings there, expected chains 0 to 3 and would have balanced
       chain 67 (89 flops) against 818. It could not read a routed DEF at
       all.
     - medium
     - The check has a top mode (chains 64 to 66 balanced within one flop,
       chain 67 on ``cfg_clk`` only, found by tracing the clock) and reads
       routed DEFs. It runs on the placed and routed layouts of both levels
       in ``make signoff``.
     - The check on both levels, and its failing case, a layout with one
       group removed (``make test-check-floorplan-spares``).
   * - W1
     - The section gave a distance rule and no delay rule. A one-gate fix at
       the tile's bound (15.32 um from the group centre, 30.6 um of wire out
       and back) costs 37 to 56 ps at SS, 28 to 34 ps of it in the wire, and
       70 to 92 ps from the second-nearest group (30.64 um) once a group's
       only AOI21, OAI21, XOR2, BUF or flop is taken. The tile closes at
       +22.2 ps, and 108 of its endpoints, all in the arithmetic ranks, have
       less than 56 ps. At the top an XOR2 fix on ``u_calibration.needed[12]``
       (+26.5 ps, 2.67 um from ``spine03``) costs 31.9 ps.
     - medium
     - The specification states the cost of a fix (about 1.8 to 2.4 ps per
       um from the group at SS, plus 7 to 29 ps for the gate). Spares
       therefore serve paths with about 60 ps of slack or more. The tile's cones that
       the group was sized on have at least 118 ps. At the top
       ``u_calibration.needed`` (+26.5 and +45.5 ps) and one hub select
       (+56.1 ps) have less. A fix on such a path or a tight arithmetic rank
       needs the ECO flow.
     - The review's own timing of one-gate fixes at SS, against the endpoint
       slacks of clean-5.
   * - W2
     - The group's tie was TIELOx1 in RVT, which the flow's dont-use list
       bars with every other RVT logic cell, in layout and in synthesis. The
       reason given, that synthesis folds constants, did not hold either,
       because each level's synthesized netlist holds one TIELOx1 in LVT
       behind the tied scan outputs.
     - low
     - Fixed in the flow, which uses TIELOx1 in LVT as synthesis does (the
       same 0.04374 um2 and 3 sites). The specification's group table says
       LVT.
     - The cell column of each level's spare list in the clean build of
       revision 2.0.
   * - W3
     - ``spine09`` (x = 280.25 um) serves nothing. East of x = 250 um the top
       has two buffers and no logic, and its last flop ends at x = 248.6 um.
       The spare flop is a clock sink about 33 um beyond the spine's tree.
       On the nearest BUFx8 leaf (10 sinks) it adds 5.7 ps on those sinks
       and 9.3 ps at the spare. The ``bus_hub`` group (x = 72.9 um) lies
       0.85 um from ``spine02``, where the spine is densest (70 to 75%).
     - low
     - Not adopted. The groups cover the whole spine, because a later fix
       may add logic at the east end beside the scan ports. The cost is a
       few ps on one clock leaf. ``bus_hub`` stays beside ``spine02``,
       because the hub is among the parts most likely to change.
     - The insertion and skew script on the flat routed design of revision
       2.0.
   * - W4
     - The ``reg_port`` centre (mean of the 87 front-end flops, x = 19.6 um)
       falls in empty spine, with no cell within 3 um. It lies between the 53
       handshake and held-word flops at x = 0.1 to 5.0 um and the 34
       read-data and acknowledge flops at x = 32.9 to 59.4 um. The nearest
       front-end flop is 14.7 um away, and ``spine00`` (``clk``) is the group
       nearest the handshake.
     - low
     - Not adopted in this revision. The group lies within the spine's
       21.9 um bound, and timing is not at risk (``cfg_clk`` has 10 ns, and
       the crossings bounded at 0.891 ns keep at least 640 ps of slack). The
       specification states the distance.
     - The floorplan check's spacing count on the routed top, and the
       sign-off's timing of the crossings.
   * - W5
     - The first spare list was written after the spares stage, before scan
       stitching, so its chain column could not be filled. Its places have
       two decimals, off the 0.054 um site grid.
     - low
     - Partly fixed. The flow writes the list after scan stitching, with the
       chain column filled, and again from the routed layout. The places keep
       two decimals. Because every place lies on an even nanometre, the
       rounding error is at most 0.004 um, within the check's tolerance of
       0.005 um.
     - The floorplan check's comparison of the list with the placed and
       routed layouts of both levels.
   * - W6
     - "Layers of a fix" said that a fix changes V1, M2 and the layers above
       as far as its new wires reach. The router's incremental pass also
       moves neighbouring wires and clock trunks, and neither fixed wiring
       nor the keep setting stops it, so a fix can change every routing layer
       and the clock wiring.
     - low
     - Stated in the specification, with the remedy: the other nets are held
       as special nets while the fix is routed, where the count of changed
       layers matters.
     - Not measured. No spare fix has been routed.
   * - W7
     - A group has no logic 1. An OAI21 used as a NOR2 (B = 1), or an XOR2
       used as an inverter, must take its 1 from elsewhere.
     - low
     - Stated in the specification: a logic 1 comes from the output of any
       spare NAND2, NOR2 or inverter, whose inputs are tied low, at the cost
       of that gate. No TIEHI is added.
     - Equivalence of the fixed netlist with the fixed RTL, as for any fix.
   * - W8
     - Four AND4x1 from repair (``remap42836``, ``remap42839``,
       ``remap42842`` and ``remap42868``) stand in a channel at x = 77 to
       78 um and y = 198 to 209 um, 45 to 57 um from the spine's centre line
       and 50 to 60 um from a group. The 21.9 um bound covers spine cells
       only.
     - low
     - Stated in the specification: the bound covers the spine alone, and
       gates in the channels can be 50 to 60 um from a group.
     - None. The check's spacing count measures the spine.
   * - W9
     - Resets placed the first register of the core reset tree at the
       spine's centre. On the routed top ``u_reset_tree.centre_rst_n`` lies
       at x = 4.27 um, by the west pins.
     - low
     - The section Resets describes the tree as placed: the first register
       beside the synchroniser at the west pins, one register per tile beside
       its column and one for the top's own logic. The longest branch, to
       tile 15, has +355 ps of setup slack at SS in clean-5.
     - Sign-off timing of the top at SS and FF.

Review of the saturation flag
-----------------------------

Release 2.1 adds the sticky flag ``STATUS.saturated`` to the routed top of
release 2.0 in the metal layers alone, with the top's spare cells
(specification, section Spare cells, "Fix for release 2.1: saturation flag").
The way the fix is made and the flag's behaviour were read against release
2.0 as built in run clean-6: the RTL of the calibration loop and the register
core, the spare and ECO stages, the project's own checks and the sign-off
command's notes on ECOs. This found M1 to M5 before the fix was laid out.

The reading found these points sound:

* The frozen table can keep the clock tree, because the spare flop is already
  one of its sinks.
* Every path of the top of release 2.0 has at least 74.4 ps of setup slack at
  SS.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - M1
     - Synthesis of the whole patched RTL shares only register names with
       release 2.0, so it maps the flag's whole fan-in cone: the 13-bit
       intercept adder and the damped step behind the saturation select, and
       the bit-4 read decode. That is far more than the top's 140 spare
       gates, with one XOR2, AOI21 and OAI21 in each of the 14 groups.
     - high
     - The tapped nets are chosen in the routed netlist of release 2.0 (the
       saturation select or the sum's top bit and sign bits, the load enable
       of ``intercept_write``, the ``STATUS`` write decode,
       ``access_wdata[4]``, a core reset net and the D net of
       ``read_data[4]``). Only the patch is synthesized, with those nets as
       inputs, onto the spare kinds alone.
     - The patch's synthesized count of each spare kind against the groups,
       and equivalence of the ECO netlist with the patched RTL (the
       sign-off's equivalence and RTL checks, and the flow's own chain of
       two proofs, M6).
   * - M2
     - A tapped net gains a pin, so its wiring of release 2.0 is removed and
       routed again. A frozen table that holds every layer beyond the fix's
       own wires then fails on that net's upper layers (a core reset net for
       the flag's reset, for one), and the count of rerouted nets misses it.
     - medium
     - Every tapped net and every tie net whose pins are cut counts as
       rerouted, and every layer of its old and new routes joins the fix's
       layers beside V1, M2, V2 and M3 of the tie cuts.
     - The fix's counts of layers and rerouted nets in the specification, and
       the ECO configuration's frozen check with ``nets_rerouted`` and the
       cell goals set from them before the run.
   * - M3
     - A clear and a set of the flag never fall in one cycle. A ``STATUS``
       write holds the tile bus, and the calibration loop holds it from the
       read of an update's read-modify-write to its write. A "set wins" rule
       could therefore not be tested, and a mutant that reverses it could not
       be killed.
     - low
     - No order is defined. The interface note states that they cannot meet
       and why (section "Requests that meet", entry "Flag clear against a
       set"), and an assertion checks it.
     - RTL assertion ``no_saturated_set_with_clear``, in every bench run of
       the patched RTL, top bench ``saturated`` among them.
   * - M4
     - The four-state reset run reads only ``lb_data``, ``reg_ack`` and
       ``reg_rdata`` and never reads ``STATUS``, so an ECO netlist without
       the flag's reset term would pass it.
     - low
     - The flag's reset is checked by a ``STATUS`` read after each reset,
       and by equivalence.
     - A ``STATUS`` read after each reset in a gate-level run of the ECO
       netlist from a random start, top bench ``saturated`` on the RTL (core
       reset in mid-traffic), and equivalence of the ECO netlist.
   * - M5
     - A query for the nearest unused scan flop can return the ``reg_port``
       group's flop (``cfg_clk``, chain 67, x = 4.2 um) for pins at the
       spine's west end. The flag would then sit in the wrong clock domain
       on a ``cfg_clk`` chain.
     - low
     - Only flops listed on ``clk`` are candidates for the flag.
     - The floorplan and scan check's chain-domain test on the ECO'd top.
   * - M6
     - The flow's own proof of the ECO netlist against the patched RTL
       (``make equivalence-eco2``) ends undecided with exit status 2. The
       proof of release 2.0's top is led from the RTL to the netlist by the
       synthesis stages, which describe release 2.0, and the ECO netlist is
       not the patched RTL's synthesis, so no stages lead to it. Found by
       run eco2-1, after the plan.
     - medium
     - Closed. The flow proves the ECO netlist in a chain of two proofs.
       The patched RTL is proved against its own synthesis, led by that
       synthesis's stages, as release 2.0's top is. That synthesis netlist
       is then proved against the ECO netlist gate to gate, with all 2,705
       registers paired by name. The used spare flop is paired with the
       flag's register through a written map, and the unused spare flops
       are cut out of the proof's copy of the scan chains. Both proofs end
       EQUIVALENT (exit 0) in about 14 s together. The direct proof's
       variants of run eco2-1 stay undecided.
     - Run proof-1: ``make equivalence-eco2`` and its three failing cases
       (``make test-equivalence-eco2``: a planted gate in the synthesis
       netlist, a used spare input tied back, and a wrong pair in the map,
       each NOT-EQUIVALENT, exit 1). Both run in every sign-off build.
   * - M7
     - The plan times the tap nets in a session that reads the SDC without
       the built-tree flag, so its slacks and arrivals are taken on ideal
       clocks. With propagated clocks the least tap setup slack at SS is
       144.8 ps (the plan gave 151.7 ps) and the least tap hold slack at FF
       is 21.0 ps (24.8 ps). Found by run paths-1, after release 2.1.
     - low
     - Closed. The tap timing sets the built-tree flag before it reads the
       constraints and stops when a clock is still ideal. On release 2.1.1's
       layout, rebuilt by ``make release-2.1.1-layout``, it gives the
       propagated figures (144.8 and 21.0 ps). No tap needed a buffer either
       way, and the fix's own paths are signed off (+122.7 ps of setup into
       the flag, +35.4 ps of hold). Release 2.1.1's commit keeps its own
       script, so it rebuilds release 2.1's plan as it was.
     - Runs paths-1 and taps-1: ``make eco-tap-timing`` and its failing case
       on ideal clocks (``make test-eco-tap-timing``).

Independent review of the fix
-----------------------------

A review by an engineer who had no part in the plan read the changed sections
of the interface note and the specification, the patch and the mapped fix, and
worked cases through them on the patched RTL and on release 2.0's routed
netlist. It found X1 to X10 before the ECO'd top was signed off.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - X1
     - No run saturates from an intercept that already stands on a limit,
       although the interface note says that such a sum sets the flag. We
       planted the fault ``saturated_set = ... && (intercept_new !=
       bus_read_data[11:0])`` (the flag only when the clamp changes the
       stored value) in a copy of the patched RTL. It passed every run of the
       bench with seed 1: workload, extremes, registers, strobe, resets,
       calibration, calibration_count, port, damped and saturated
       (``BENCH PASS``, exit 0 each). The damped run has such bins (+2047
       with m = 20 at step_shift 2), but the flag is already set by an
       earlier bin and never cleared there, so it cannot tell.
     - medium
     - Fixed. ``+test=saturated`` now runs an update from +2047 with a
       positive step and one from -2048 with a negative step, each with the
       flag clear, and the fault above is planted fault
       ``set_on_value_change``, which now fails at cycle 9596 (run bench-4).
     - ``+test=saturated``, ``make test-bench-saturated``
   * - X2
     - The exact-rail updates run only at step_shift 0 and 3
       (``if (shift == 0 || shift == 3)`` in ``test_saturated``). At 1 and 2
       only the sums one past a limit are applied, so a sum that ends on
       +2047 (2017 + 30, 2032 + 15) or on -2048 (-2016 - 32, -2032 - 16)
       is never seen by the RTL or the ECO netlist.
     - low
     - Fixed. The two exact-rail updates run at every step_shift (run
       bench-4). The tap nets themselves are exact at every step_shift (see
       the checks below).
     - ``+test=saturated``
   * - X3
     - The specification says that each tap net was matched against its RTL
       term by simulation from random register values. No make target or
       script of the project does that (``eco_plan.py`` checks the mapped
       patch against its own terms only, and ``eco_cones.py`` is not called),
       and random values seldom give a sum exactly on a limit, where a wrong
       select (for instance a sum at least +2047) differs. A wrong tap would
       only be found by the proof after the layout.
     - low
     - We checked the taps exhaustively on the release's netlist (see below),
       and they are right. Text changed to say that the proof confirms the
       choice. An exhaustive cone check in ``eco2-plan`` would find a wrong
       tap before the layout.
     - The review's check of the taps over every input state (below), and
       the sign-off's equiv and rtl of the ECO'd top
   * - X4
     - "Every tap keeps at least 151.7 ps of setup slack" gives release 2.0's
       slacks, before the added pin and wire. The plan does not estimate the
       load's effect on the tapped nets' own paths (for example
       ``remap41081``, AND2x2 with 18 loads, 151.7 ps).
     - low
     - Text changed to "had". The margin is large, and the ECO'd top's flat
       timing at SS must confirm it.
     - ``check-flat-timing`` in ``checks-eco2``, sign-off slack
   * - X5
     - The plan says that the new nets "are expected to stay on M2 to M4",
       but the route is bounded by ``eco_top_routing_layer M4`` after a
       first layout took two nets to M5 and M6. The plan also calls the
       tapped nets "routed on M1 to M4", where the DEF has M1 only at V1
       vias (``NEW M1 ( 30375 150435 ) VIA12`` on ``_03744_``). The cost of
       a fix (1.8 to 2.4 ps/um) was not derived for nets of up to 64 um held
       below M5, and ``eco_plan.py`` still assumes new nets of at most 40 um.
     - low
     - Text changed to state the M4 bound and the M1 landing pads. The
       estimates of the new paths must be confirmed on the routed
       parasitics.
     - Frozen check of ``twc_top_eco2.toml`` (M5 to M9, V4 to V8),
       ``check-flat-timing`` in ``checks-eco2``
   * - X6
     - A STATUS write that waits for a read-modify-write clears the flag that
       it has just set (interface note, "Flag clear against a set"). Software
       that read STATUS before the set then loses the event. The bench shows
       it: ``clearing write against a saturating update (cycle:flag, w where
       it waited): 44:1 48:1 52:0w 56:0w 60:0w 64:0 68:0 72:0``.
     - low
     - Text added: a set between the read and the clearing write is lost, and
       software that must see every saturation clears the flag with
       ``CAL_CONTROL.enable`` at 0. Behaviour kept, as for ``strobe_error``.
     - ``+test=saturated`` (``clear_against_update``)
   * - X7
     - The interface note did not say what a cancelled update leaves in the
       flag. A TOT bin whose read-modify-write completed before a clearing
       write has set it, although the update is not counted in
       ``STATUS.updates``. The bench already models this (``cancelled_bin``).
     - low
     - Sentence added under "Settings write during an update".
     - ``+test=damped`` (``damped_cancel``) with ``TWC_SATURATED_FLAG``
   * - X8
     - Two different "saturated" bits: the hit word's time saturated bit
       (bit 2) and ``STATUS.saturated`` for the intercepts. A reader can take
       one for the other.
     - low
     - Sentence added under the register map.
     - None needed
   * - X9
     - The flow's proof holds ``scan_en`` at 0 and removes ``scan_out``, so
       the used flop's scan input and its QN as the next scan input on chain
       64 are outside it. The documents did not say so.
     - low
     - Text added to the fix's list. The scan shift check covers the chain.
     - ``check-scan-shift-top`` in ``checks-eco2``
   * - X10
     - The RTL freeze requires a reason for every RTL change, and the entry
       for release 2.1 gave none.
     - low
     - Reason added: an update that saturated an intercept gave no sign of it
       at the register port.
     - None needed

The review also checked these points and found them sound:

* Tap nets on release 2.0's ``final.v``, evaluated from the kit's Liberty
  functions. ``_05910_`` (sum above +2047) and ``_05912_`` (sum below -2048,
  active low) agree with the RTL in all 524,288 states of the 12 read data
  bits of ``u_tile_bus_hub.read_data``, ``u_calibration.median`` and
  ``cal_step_shift``, exact rails included (0 differ). ``_05915_`` equals
  ``state == CAL_RMW_READ && done`` in all 16 states. ``_03695_`` is high
  for address 0x0002 alone (65,536 addresses). ``_03721_`` equals
  ``port_grant && addr == STATUS && !access_we`` and ``_03842_`` equals
  ``state == PORT_RELEASE && access_we`` over every encoded state and owner,
  for 0x0002, 0x0000, 0x8002, 0x4002 and 0x0102. A STATUS write therefore
  loads 0 into ``read_data[4]``, as in the RTL.
* Which sums set the flag: +2047 is passed from at least 1988, 2018, 2033 and
  2041 at step_shift 0 to 3 (largest steps +60, +30, +15, +7), and -2048 from
  at most -1985, -2017, -2033 and -2041 (steps -64, -32, -16, -8). A step of
  0 (m = 16, and m = 15 or 17 at step_shift 3) never sets it, even on a
  limit.
* Reset. ``u_reg_core`` takes ``top_rst_n`` (``twc_top.sv``), and the tapped
  ``_02509_`` is the QN of ``u_reset_tree.top_rst_n$_DFF_P_`` (loads
  ``_06707_`` and ``load_slew33737``), so the flag clears at the same edge as
  every other top register. A clear together with a core reset gives 0 either
  way. The register-port reset does not reach the flag's terms.
* Set against clear. The set needs the calibration loop at ``CAL_RMW_READ``,
  which owns the bus, and the clear needs ``PORT_RELEASE``, which needs the
  port to own it. The span b to b' + 4 with b' = b + 6 agrees with the RTL.
* Spare flop. ``spare_sequencer_sdf_0`` is SDFHx1 R on ``clk`` and chain 64
  at (48.98, 156.06). The ``reg_port`` flop is the only ``cfg_clk`` spare
  (x = 4.16 um, chain 67). In shift mode the flop's D is ignored, and its QN
  still drives the next scan input. The extra loads on ``scan_64_371`` only
  add delay there, which helps hold.
* Layers in release 2.0: ``_05910_``, ``_05912_``, ``_03842_``, ``_03695_``
  and ``_03722_`` reach M4 and V3. ``_02509_``, ``_05915_``, ``_00162_``,
  ``_03744_``, ``scan_64_371`` and the three tie nets stay on M2 and M3. The
  frozen layers M5 to M9 and V4 to V8 and the count of 22 rerouted nets agree
  with this.

The review ran the patched RTL's ``saturated`` run from seed 1 and from a
random start (seed 7), both passing in 7,895 cycles, and the planted fault of
X1 through all ten runs, which it passed. It built no layout, so the checks
that need the ECO'd top ran in the ECO's own runs (README, Status).

Review of the clock gating
--------------------------

Revision 3.0 gates the tile's pipeline ranks, replaces the delay line with a
circular buffer and gates the held registers of the bus and register units
(specification, section Clock gating). A reading of the plan against release
2.1.1's RTL, the locked testbench and run power-1 found P1 to P5 before the
plan was written, and the plan was written with their fixes. A review by an
engineer who had no part in the plan then worked full traffic, a core reset
in mid-traffic, a random start, scan shift, the calibration tap, the register
port and the timing of the gates' enables through it, on the RTL of that
commit and on release 2.1.1's routed tile, and found Y1 to Y6. It showed Y1
and Y2 by simulation on patched copies of the RTL, each beside a control run
that passed.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - P1
     - The tap registers, gated as rank-15 data, would hold ``cal_valid``
       high through the 12 empty slots after a tap hit, so one hit would
       count 13 times and the tile bench's tap run would fail.
     - high
     - The tap registers stay ungated.
     - Planted fault ``tap_gated`` (fails the tile bench in the sign-off's
       faults check) and the tap runs.
   * - P2
     - A tile's ``csr_rdata`` loaded only during a read would hold its word,
       and the hub's OR would corrupt the next read of another tile and a
       calibration read-modify-write.
     - high
     - ``csr_rdata`` stays ungated and returns to zero.
     - Planted fault ``csr_rdata_gated`` (fails the top bench) and the bus
       assertions.
   * - P3
     - Gated pixel-select copies keep random values through a reset whose
       gate never opens, so ``copies_agree`` would fire after the reset in
       about half of the random starts.
     - medium
     - ``copies_agree`` holds only where rank 8 carries a hit.
     - The resets run from 12 random starts on the 3.0 RTL, with and without
       the flag's define (``make bench-random-start``, ``make
       bench-random-start-saturated``), and the sign-off's gatesim starts.
   * - P4
     - Power-1's idle figure kept the workload's activity on the clock pins,
       and would overstate 3.0's idle power by about 1.0 mW a tile.
     - medium
     - The idle power is simulated on each routed netlist with every hit
       flag low.
     - ``make power-idle`` on release 2.1.1 (run idle-1) and on 3.0.
   * - P5
     - A circular buffer over ranks 14 to 27 would remove the register that
       the tap reads.
     - high
     - Rank 14 stays a register, and the buffer takes ranks 15 to 27.
     - The tile bench's tap runs.
   * - Y1
     - The plan had rank 28 take ``{rank_hit[27], mux}`` with no reset term.
       A core reset while a hit is in rank 27 would then put a hit word on
       ``lb_data`` where the bench expects 0 (tile bench ``reset`` run, seed
       1: 6 mismatches on a copy built that way).
     - medium
     - The RTL keeps the reset of rank 28, and the plan says so.
     - The tile bench's reset runs and the top's resets run.
   * - Y2
     - A gated register with a reset cannot load the reset value through a
       shut gate: ``STATUS.updates`` gated by the update states alone was
       never cleared (the status check failed 7 of 7 reads on such a copy).
       ``half``, ``prefix`` and ``needed`` had no enable in the plan, and
       the cursor's load condition would have taken the previous bin's
       count.
     - medium
     - Every gated register with a reset takes the reset in its enable.
       ``half``, ``prefix`` and ``needed`` load at the start of a scan and
       in ``CAL_SCAN``.
     - ``make check-status-reset`` on the routed top and the calibration
       runs of the top bench.
   * - Y3
     - The utilisation estimate priced each new gate at 0.3 um2, while the
       repair had sized 63 of release 2.1's coefficient gates to ICGx8DC
       (0.70 um2). At those sizes the routed tile would land at 59.5% to
       59.9% against the floorplan check's bound of 60%.
     - medium
     - The double-height gates are barred. The routed tile is at 58.9%.
     - The floorplan check on the routed tile.
   * - Y4
     - A gate enable stuck at one changes no output, so the benches, the
       proofs and the power goal would pass it.
     - medium
     - An own check counts each gate's pulses against the hits that pass it
       on a simulation of the routed tile. Five planted faults must fail the
       benches, and the idle power is simulated.
     - ``make check-gating`` and its failing case with one enable tied high
       and one tied low (``make test-check-gating``), the faults check of
       both sign-off configurations, ``make power-idle``.
   * - Y5
     - The plan's tree baseline was misread: release 2.1's tile has 120
       clock buffers with 90 leaf nets of 19.2 sinks on average (32 at
       most), not 109 leaves of about 35, and the plan counted the entry
       gates twice.
     - low
     - The specification restates the baseline from the routed netlist and
       gives the measured tree of 3.0.
     - The tree report of the tile's layout and the sign-off's clocks check.
   * - Y6
     - The plan said that the gate's early clock helps setup at the gate. It
       costs setup there, and the gate's own setup (57 to 80 ps) is larger
       than a register's. The ``csr_sel`` gate keeps about 360 ps, not 450.
       No path fails.
     - low
     - The specification's text is corrected.
     - The sign-off's gating checks at SS and FF.

The review found no fault in full traffic and the pointer's wrap (every hit
keeps exactly 28 cycles for every slot pattern, and an entry is read before
it is rewritten at the same edge), in a core reset in mid-traffic, in the
reset-from-X outputs, in scan shift, in the calibration tap and the top's
tap register, in the register port's reads after writes and its
read-modify-write, in hold at FF for the ``rank_hit`` enables (about 45 ps)
and ``csr_sel`` (about 25 ps), or in the insertion and skew budget.

Review of the derivative
------------------------

The derivative ``twc_top_8x2`` puts release 3.0's top and its routed tile
into a strip slot of 590 x 160 um, with the tiles in two rows of eight
(specification, section "Derivative twc_top_8x2"). D1 to D3 were found in
the plan before it was filed, and the plan was filed with their fixes. A
review independent of the plan then read that section with the base's
sections Floorplan, Spare cells, Clocks, Scan and Top, the derivative's
settings against the base's, the top's floorplan and clock tree scripts, and
run strip-plan-1 with its estimating script. The script was run again and
gave strip-plan-1's report. The same cases were then worked on the
derivative's first routed layout with the parasitics of its first sign-off
run, and on the base in the same way for comparison: the top's timing with
the tile's views at SS and FF, class by class and tile by tile with the
script's path queries, the clock tree level by level, the pins, spares and
bumps, ``scan_en`` with its case analysis lifted, and the insertion and flat
timing checks on the flat design. The review found S1 to S5. Figures are at
SS for setup and at FF for hold.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - S1
     - The plan puts the clock at the tile pins at 262.6 to 263.7 ps, level
       with the base's 257.6 to 264.0 ps, and says that the south pin costs
       at most about 6 ps. The routed strip has 291.3 to 306.9 ps, which is
       28.7 to 43.2 ps later than planned and past the 30 ps that the plan
       allows its estimates. The strip's tree on placed wires (302.8 to
       303.9 ps) was close to the routed one, but the plan took off 40.2 ps,
       the base's gap between placed and extracted wires, which does not
       carry over to a tree of another shape. The pins also spread over
       15.6 ps instead of 1.1 ps, with columns 4 and 5 last. Flat insertion
       is 500.3 ps against the estimated 477.9 ps.
     - medium
     - None in the layout, which keeps 89.7 ps under the 590 ps limit and
       has 42.7 ps of skew. We propose that the specification take the
       routed figures, and that the script time a tree of a new shape on its
       placed wires, with no offset from another tree. A west pin,
       estimated in the same way at 557.5 ps, would have come out about
       22 ps later as well, within about 10 ps of the limit, so moving
       ``clk`` was needed and not only better.
     - The insertion check on the derivative's flat layout at every corner
       in both modes, and the sign-off's clocks check (port skew 16.0 ps
       against 44.6 ps).
   * - S2
     - The plan keeps the top's delay chain beside the pin and expects it to
       give up one of its 33 ps steps. The tree builder roots the spine's
       tree among the top's registers, and the chain is placed at that root.
       Its five buffers (four BUFx4 and a BUFx6f, one more than the base's
       four) therefore stand at the spine's centre, 72 um up the channel on
       the pin's net. The chip's driver sees 74 um of M7 and two loads
       (12 um in the base), and the trunk buffer receives the clock at
       21.8 ps against 9.9 ps in the base and 6.3 ps in the estimate. The
       chain grew because the tiles' arrivals rose more than the top's
       tree (S1).
     - low
     - Proposed for the flow: place the chain beside the pin, as in the
       base, so that the pin drives two buffers next to it. Until then the
       integration notes give the pin's load from the derivative's timing
       view, and the specification describes the chain where it stands.
     - The clock tree stage's chain report, the insertion check, and the
       read-back of the derivative's hand-off views (capacitance of
       ``clk``).
   * - S3
     - The derivative's settings leave setup from ``scan_en`` out of the
       flow's repair and say that the shift mode times it. Both modes hold
       ``scan_en`` by case analysis (0 in ``func``, 1 in ``shift``), so no
       mode or check times its arrival, and in the derivative the repair no
       longer checks its setup either. With the case lifted, it reaches the
       first flop of the core reset synchroniser, 580 um from the east pin,
       at 973.4 ps, against 413.4 ps in the base, where the repair's setup
       check still bounded it.
     - low
     - Proposed: correct the settings' comment, state the settling time of
       ``scan_en`` for the tester in the integration notes (about 1 ns,
       well inside the 5 ns half period of the shift clock), and report its
       latest arrival with the case lifted in an own check with that bound.
     - None yet. The proposed own check on the routed derivative.
   * - S4
     - The plan keeps the register-port front end and the sequencer at the
       spine's west end, and says that the tile bus hub, the register core
       and the calibration loop must be held at the spine's centre
       (x = 290.9 um), where the spares section also puts the ``bus_hub``
       and ``calibration`` groups. No setting holds them. In the routed strip
       the medians lie at x = 104.9 um for the front end (26.6 to
       150.1 um), 198.8 um for the hub, 160.1 um for the register core and
       315.2 um for the loop, whose cells spread over 280 um. The slot
       counter stands at 169 um and the strobe register 157 um from its pin
       (53 um in the base). The two groups sit at 199.6 and 315.5 um.
     - low
     - None in the layout. Every class of the plan closes by 135.7 ps or
       more without the hold, so the statement that it is needed was wrong.
       The top's worst path now lies inside the spread calibration loop
       (``tap_time`` to ``hist_index``, +81.6 ps), a case that no class of
       the plan covers. Proposed: the specification states where the units
       end and drops the hold.
     - The sign-off's slack check and the flat timing check on the
       derivative, and the floorplan check's spare spacing.
   * - S5
     - The plan scales the base's static IR drop of 0.82% by the area that
       each bump feeds and by the farthest distance to a bump, to about
       0.83%. Sign-off measures 0.93% on VSS (6.53 mV in tile 2) and 0.89%
       on VDD (6.24 mV in tile 13). The worst points lie in the tile rows
       midway between two bump rows of their rail, in the strip as in the
       base, not at the farthest points, and the feed points moved from 180
       and 144 to 162 on each rail. Neither of the plan's figures predicts
       the drop.
     - low
     - None in the layout. With the tile's 0.21% the sum is 1.14% of the
       3% per rail. Proposed: the specification gives the measured drop,
       and the drop of a new outline is estimated by the grid's static
       analysis on a placed layout, not scaled from another outline.
     - The sign-off's ir check on the derivative.
   * - D1
     - The requirements fix a near-square 4 x 4 array and the base's
       outline, which a strip of 581.85 x 158.49 um fails. A derivative
       that claimed every base target, with the base's outline as its goal,
       could never pass.
     - high
     - The plan states the two targets that the slot replaces, and the
       slot's area is locked in their place.
     - The derivative's goal on ``die_area_um2`` in its locked limits, and
       the floorplan check with its failing case past the slot.
   * - D2
     - The plan promised the chip every pin edge of the base and then moved
       ``clk`` to the south edge. A chip team would route its clock to the
       wrong edge, and the base's pin-side rule would flag the pin.
     - high
     - ``clk`` is listed as the one pin that moves, in the integration
       notes, the abstract and the pin-side check.
     - The floorplan check's pin sides, with its failing case of ``clk`` on
       the west edge, and the read-back of the views.
   * - D3
     - One more 2.16 um grid step of the spine or an edge strip, or a chip
       halo of 1.08 um north and south, takes the die from 158.49 to
       160.65 um, past the slot.
     - medium
     - The floorplan script stops with an error rather than round past the
       slot. The plan takes a spine one step thinner (12.15 um, die
       156.33 um high), and the integration notes give the halo's room.
     - The script's bound and the floorplan check.

The review found the following sound, on the routed strip with its sign-off
parasitics:

* The outline is 581.85 x 156.33 um (90,961 um2 against the locked
  94,400 um2), built from the base's channels and edge strips and a
  12.15 um spine, with every tile origin on the grid of 0.432 um across and
  2.16 um up. It leaves 4.07 um of the slot on each side across and 1.83 um
  up, so a halo of 1.08 um keeps 0.75 um. The top's cells fill 21.8% of the
  spine.
* The die has 480 pins on the north edge, 513 on the south, 87 on the west
  and 137 on the east (1,217), each on its base edge and layer except
  ``clk``. That pin is on M7 at x = 290.90 um below the channel between
  columns 3 and 4, about 7 um from the nearest ``lb_data`` pin on either
  side. The west and east pins keep 0.384 um (six M6 tracks) over 33.4 um
  and twice 24.6 um, with the top's scan pins beside the spine, and the
  north and south pins keep the base's least pitch of 0.128 um (two M7
  tracks).
* The tree has the planned shape, with 16 BUFx12f, five of them in series,
  a trunk of 108.9 um, root arms of 144 um and column nodes 39.5 um from
  their pins. The tile pins see at most 36.5 ps of slew, the clock pins
  26.2 ps at TT against 60 ps, and the flat skew is 42.7 ps at SS and
  40.3 ps at FF.
* Every long-path class closes (table below), and none needs a pipeline
  register. The plan's estimates kept the base's repeaters and named the
  repeaters that repair would add, so the large gaps on the repeated
  classes are what the plan expected. The pixel and output paths, which the
  plan took to close by their shorter routes, came within 10 ps of their
  estimates.
* ``csr_sel`` into the tiles keeps at least 213.8 ps (tile 15), in line with
  the plan's about 206 ps at the tile's gate. The flat timing that decides
  the tile budgets is clean, with setup +47.6 ps at SS (a path inside the
  tile, as in the base) and hold +8.5 ps at FF in ``func`` and +12.5 ps in
  ``shift``.
* Hold at FF stays positive on the shorter routes and at the tile inputs,
  with +22.1 ps at the pixel inputs (+29.2 ps in the base), +46.9 ps at the
  outputs (+50.2 ps), +22.9 ps at ``scan_in`` (+30.6 ps) and +24.2 and
  +24.1 ps for the reset and ``seq_slot`` at the tile pins (+38.5 and
  +39.4 ps). The lowest pixel, reset and ``seq_slot`` margins are at tile
  12, whose clock pin is the latest (S1).
* Each rail has 12 x 3 bumps, 36 as in the base, with 162 feed points.
* The spine holds 19 groups at 30.62 um beside the four named groups (276
  cells), and no spine cell lies farther than 20.3 um from a spine group's
  centre, against the bound of 21.39 um.

.. list-table::
   :header-rows: 1

   * - path class (setup at SS)
     - plan at the base's repeaters, worst tile and slack
     - routed strip, worst tile and slack
   * - reset tree, ``centre_rst_n`` to the tile registers
     - tile 7, +29.7 ps
     - tile 7, +306.3 ps (504 um)
   * - sequencer to the per-tile copies
     - tile 7, -198.7 ps
     - tile 7, +249.8 ps (342 um)
   * - ``csr_sel``
     - tile 0, +166.9 ps
     - tile 15, +213.8 ps
   * - ``csr_we``, ``csr_addr``, ``csr_wdata``
     - tile 8, +71.2 ps
     - tile 7, +196.2 ps
   * - ``cal_select``, ``cal_pixel``
     - tile 8, +125.8 ps
     - tile 7, +199.9 ps
   * - OR of ``csr_rdata`` into the hub
     - tile 8, +139.9 ps
     - tile 8, +193.3 ps
   * - OR of the tap words into the loop
     - tile 8, +123.1 ps
     - tile 8, +156.2 ps
   * - ``scan_out`` to the east pins
     - tile 1, +20.4 ps (tile 0, +63.7 ps)
     - tile 0, +135.7 ps (589 um)
   * - ``scan_in`` from the east pins
     - tile 0, +14.2 ps
     - tile 8, +145.8 ps (614 um)
   * - ``pix_data`` into the tiles
     - tile 13, +130.2 ps
     - tile 15, +140.0 ps
   * - tiles to ``lb_data``
     - tile 5, +163.8 ps
     - tile 5, +155.3 ps

Review of the register port
---------------------------

Four faults of the register port and its crossing were reported against the
RTL frozen at ``0444377``, each with the input that shows it. We worked each
one through the interface note and the RTL before the mend, and each has a
test that fails on that RTL and passes on the RTL frozen again at
``afd4354``. The same reading found that the reset-from-X check never made a
register access (H5), and the testbench's author found H6 while writing the
tests. H7 to H9 are weaknesses that remain.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - H1
     - With the strobe held high and the selected pixel hitting in every
       cycle, a read of ``HISTOGRAM`` waits for the stream to stop or the
       count to complete, up to 367 ``cfg_clk`` cycles, and every access
       behind it waits too, a write that would disable the loop among them.
       The port got the one counting read only in a cycle without a hit.
     - high
     - The port has a 160-to-1 read of its own, loaded in the cycle after
       its request. It costs 1,268 cells at synthesis and 61 mm (18%) more
       wire at the top (run port-1 against clean-9).
     - Top bench ``port_resets`` (the filed sequence) and the access time
       checked against 4 ``cfg_clk`` plus 30 ``clk`` cycles in every run.
   * - H2
     - After a register-port reset during a long access, the front end
       takes a new request while the core still performs the old one, and
       the core then acknowledges the new request level with the old
       access's read data. The new access is never performed. The reset's
       minimum length covered the handshake only while the old access ended
       within it.
     - high
     - The core acknowledges only the access that it took. A request level
       that falls during the access ends it without an acknowledge, and a
       level that is high again is taken afresh, whatever the access time.
       The interface note states the longest access outside resets.
     - Top bench ``port_resets``: a register-port reset in each of
       ``cfg_clk`` cycles 1 to 16 of a tile write and of a histogram read,
       with and without hits, and the filed sequence with a write, a
       ``CAL_REFERENCE`` write or a read after it.
   * - H3
     - A core reset just after the acknowledge level rises drops it, and
       the core, on leaving reset, takes the same read again and reloads
       ``read_data`` 0.33 to 0.79 ns before the ``cfg_clk`` edge at which
       the front end samples it, inside the crossing's 891 ps. The
       crossing waiver's reason was untrue under a core reset.
     - high
     - The acknowledge level falls only after the request level, in reset
       as well, and the core takes no request while it is high. The waiver
       gives the new reason.
     - Top bench: ``read_data`` stable for one ``clk`` period before every
       edge that loads ``reg_rdata``, in every run, with a core reset at
       every half ``clk`` cycle of a read at the signed-off periods in
       ``port_resets``. RTL assertion ``read_data_held_with_acknowledge``.
   * - H4
     - With both resets at their minimum lengths from power-up, the core
       leaves reset about 18 ns after the assertion, before the front end's
       reset acts at the third ``cfg_clk`` edge, and performs an access
       from the front end's power-up request level and held words.
     - high
     - ``cfg_rst_n`` passes a two-flop synchroniser in the ``clk`` domain,
       and the core takes no request while it is low, so the resets may be
       released in either order.
     - Reset-from-X check with accesses (rst_n released first), its failing
       case with that synchroniser tied off, and 64 power-ups at the minimum
       reset lengths in ``make bench-random-start``.
   * - H5
     - The reset-from-X check held ``reg_req`` at 0 after the resets, so
       the core side of the port never reached an output, and its figure
       of 0 unknown samples said nothing about the register port.
     - medium
     - The check releases the resets in each order, each from X, and reads,
       writes and reads back ``CAL_REFERENCE``. ``reg_ack`` and
       ``reg_rdata`` must stay known, and the accesses must complete with
       the right data.
     - ``make check-reset-x`` on the routed top and the derivative, and
       ``make test-check-reset-x``.
   * - H6
     - The register core's assertions were armed by the first cycle with
       its reset low, but its four reset registers power up random, so a
       random 0 armed them while the state was still random. With the
       mend's two checks that also hold in reset, 4 of 64 power-ups failed
       before any real reset.
     - low
     - The checks are armed by the fifth cycle in a row with the reset low.
     - ``make bench-random-start``.
   * - H7
     - The longest access is derived (26 ``clk`` cycles to the acknowledge,
       then 4 ``cfg_clk`` edges) and the bench checks the bound in every
       run, but no run produces the worst case. The longest access measured
       is 30.0 ns against 66.7 ns (run port-1).
     - low
     - None. The bound is checked wherever accesses run.
     - Top bench, all runs.
   * - H8
     - H4 shows only when the front end's reset synchroniser and request
       level power up in one state, about one power-up in sixteen, so the
       bench case rests on the random draws.
     - low
     - 64 short power-ups instead of the 12 long ones, and the reset-from-X
       check, which covers every power-up state at once.
     - ``make bench-random-start``, reset-from-X check.
   * - H9
     - The filed register-port reset into a held read (H2) runs with
       ``cfg_clk`` at 2.3 ns to keep the run short. The other parts of
       ``port_resets`` run at 10 ns.
     - low
     - None.
     - Top bench ``port_resets``.
