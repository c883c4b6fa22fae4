Runs
====

Each row is one run of the flow that decided something. Slack is the worst
setup slack at SS in ``func`` (WNS is 0 when it is positive), hold the worst
hold slack, and area the standard-cell area without taps. A record of each
run follows the table. Figures at placement use estimated wires and ideal
clocks.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - worst setup slack (ps)
     - TNS (ps)
     - worst hold slack (ps)
     - overflow
     - DRC
     - cell area (um2)
     - utilisation
   * - tile-place-1
     - tile, 4 bins
     - placement
     - +36.5
     - 0
     - not judged
     - not routed
     - not routed
     - 1,851
     - 52.1%
   * - tile-place-2
     - tile, 5 bins
     - placement
     - +32.8
     - 0
     - -7.5 (ideal clocks)
     - not routed
     - not routed
     - 2,061
     - 57.9%
   * - top-place-1
     - top, tiles as placed views
     - placement
     - +106.3
     - 0
     - +16.7 (SS only)
     - not routed
     - not routed
     - 2,215 (own cells)
     - 37.5% of the spine
   * - tile-route-1
     - tile, 5 bins
     - GDS, whole sign-off
     - +22.2 (extracted)
     - 0
     - +7.1 at FF (extracted)
     - none
     - 0
     - 2,162
     - 58.1%
   * - top-route-1
     - top, routed tile views
     - GDS, whole sign-off
     - -116.1 (one endpoint, ``rst_n``)
     - -116.1
     - +5.6 at FF
     - none
     - 1,275 (M6.W.2)
     - 2,380 (own cells)
     - 37.7% of the spine
   * - top-route-2
     - top, routed tile views
     - GDS, timing and logic checks
     - +69.6
     - 0
     - +5.6 at FF
     - none
     - 0 (router), see record
     - 2,380 (own cells)
     - 37.7% of the spine
   * - top-route-3
     - top, routed tile views
     - GDS, whole sign-off
     - +112.7 (extracted)
     - 0
     - +5.4 at FF (extracted)
     - none
     - 0
     - 2,073 (own cells)
     - 37.7% of the spine
   * - top-route-4
     - top, routed tile views
     - GDS, whole sign-off
     - +112.7 (extracted)
     - 0
     - +5.4 at FF (extracted)
     - none
     - 0
     - 2,073 (own cells)
     - 37.7% of the spine
   * - top-route-5
     - top, routed tile views
     - GDS, flat clock checks
     - +34.6 (extracted, flow)
     - 0
     - +6.3 at FF (extracted, flow)
     - none
     - 0 (router)
     - not read
     - 37.5% of the spine
   * - clean-1
     - tile and top, fresh clone of ``8114073``
     - GDS, whole sign-off of both levels, own checks
     - tile +22.2, top +36.2 (extracted)
     - 0
     - tile +7.1, top +6.3 at FF (extracted)
     - none
     - 0
     - tile 2,162, top 1,981 (own cells)
     - tile 58.1%
   * - clean-2
     - tile and top, fresh clone of ``79b2a14``
     - GDS, whole sign-off of both levels, own checks
     - tile +22.2, top +36.2 (extracted)
     - 0
     - tile +7.1, top +6.3 at FF (extracted)
     - none
     - 0
     - tile 2,162, top 1,981 (own cells)
     - tile 58.1%
   * - clean-3
     - tile and top, fresh clone of ``e06d1cf``
     - GDS, sign-off and release bars at both levels, own checks, views
     - tile +22.2, top +36.2 (extracted)
     - 0
     - tile +7.1, top +6.3 at FF (extracted)
     - none
     - 0
     - tile 2,162, top 1,981 (own cells)
     - tile 58.1%
   * - eco1-1
     - ECO'd top, damped step, on the routed top of clean-3's code
     - ECO to GDS, whole sign-off
     - +26.5 (extracted)
     - 0
     - +6.3 at FF (extracted)
     - none
     - 0
     - 1,993 (own cells)
     - 37.8% of the spine
   * - clean-5
     - tile, top and ECO'd top, fresh clone of ``d4f5dc3``
     - GDS, sign-off and release bars at all three, own checks on both tops, views
     - tile +22.2, top +36.2, ECO'd top +26.5 (extracted)
     - 0
     - tile +7.1, both tops +6.3 at FF (extracted)
     - none
     - 0
     - tile 2,162, top 1,981, ECO'd top 1,993 (own cells)
     - tile 58.1%

   * - rebuild-1.0
     - tile and top of release 1.0, work tree of ``5ccb76c`` in a fresh clone
     - GDS and the flow's reports (layout only)
     - tile +14.0, top +34.6 (extracted, flow)
     - 0
     - tile +7.8, top +6.3 at FF (extracted, flow)
     - none
     - 0 (router)
     - tile 2,162, top 1,981 (own cells), DEFs equal to clean-5
     - tile 58.1%
   * - rebuild-1.1
     - tile, top and ECO'd top of release 1.1, work tree of ``b975341`` in a fresh clone
     - GDS and the flow's reports (layout only)
     - tile +14.0, top +34.6, ECO'd top +21.6 (extracted, flow)
     - 0
     - tile +7.8, both tops +6.3 at FF (extracted, flow)
     - none
     - 0 (router)
     - tile 2,162, top 1,981, ECO'd top 1,993 (own cells), DEFs equal to clean-5
     - tile 58.1%

   * - rev2-1
     - tile and top of revision 2.0 with spares, working build
     - GDS, whole sign-off of each level (no record)
     - tile +28.3, top +72.0 (extracted)
     - 0
     - tile +6.0, top +6.2 at FF (extracted)
     - none
     - 0
     - tile 2,188, top 2,073 (own cells)
     - tile 58.8%
   * - rev2-2
     - top rebuilt with the spares in the spine's group
     - GDS, sign-off's ir alone, own floorplan, scan, reset and SLVT checks
     - top +71.6 (extracted, flow)
     - 0
     - top +7.8 at FF (extracted, flow)
     - none
     - 0 (router)
     - top 2,323 with taps (flow)
     - tile 58.8%

   * - clean-6
     - tile and top of revision 2.0, fresh clone of ``b936812``
     - GDS, sign-off and release bars at both levels, own checks, views
     - tile +28.3, top +74.4 (extracted)
     - 0
     - tile +6.0, top +7.9 at FF (extracted)
     - none
     - 0
     - tile 2,188, top 2,022 (own cells, spares included)
     - tile 58.8%
   * - rebuild-2.0
     - tile and top of release 2.0, work tree of ``b936812`` in a fresh clone
     - GDS and the flow's reports (layout only)
     - top +71.6 (extracted, flow)
     - 0
     - top +7.8 at FF (extracted, flow)
     - none
     - 0 (router)
     - DEFs equal to clean-6
     - tile 58.8%
   * - eco2-1
     - metal-only ECO of the saturation flag on release 2.0's routed top, working build
     - plan, layout, GDS, whole sign-off of the ECO'd top (no record)
     - +78.9 (extracted)
     - 0
     - +7.5 at FF (extracted)
     - none
     - 0
     - no cell added, removed, resized or moved; 22 nets rerouted
     - tile 58.8%


Records
-------

tile-place-1
   The first full-size tile (four TOT bins, 8,992 cells at synthesis, 3,172
   flops) was placed on a 59.94 um core with scan flops, clock gates, 5% OCV and
   the specification's uncertainties. Repair started from 887 failing endpoints
   and ended with none. The worst paths ran from the rank 2 divisor register
   into the rank 3 remainder (+36.5 ps) and from the TOA code into the rank 9
   product (+39.1 ps). No RTL change was needed for the tile to reach the
   placement target.

tile-place-2
   With ``NUM_TOT_BINS`` at 5 (9,884 cells, 3,540 flops) the same 59.94 um core
   was already 57.9% full at placement, before the clock tree and hold repair,
   so the routed tile would have ended well above 58%. The worst path moved to
   the rank 1 divisor into the rank 2 remainder (+32.8 ps). The core was
   resized from the new synthesized area and flop count to 63.18 um (tile
   floorplan settings), and the next run starts from that outline.

   .. code-block:: text

      slack     startpoint                                   endpoint
          32.8  u_reciprocal.rank[1].forward.divisor[1]/QN   u_reciprocal.rank[2].forward.remainder[5]/D
          48.2  rank10_base[10]/QN                           rank11_base[33]/D

top-place-1
   The top was synthesized with the tile as a black box (5,903 cells, 2,542
   registers) and placed with the sixteen tiles, on views written from the
   placed tile, so its figures are estimates. The die is 288.90 x 294.30 um,
   the channels 8.1 um and the spine 13.5 um. Logic held to the spine by a
   region filled 37.5% of it, and 5,306 repeaters went into the channels and
   edge strips for the pixel and latency-buffer buses that cross the tiles.
   The worst path runs from tile 11's tap (``cal_time``) into the calibration
   loop's tap register (+106.3 ps). Right after global placement, before
   repair, slack was -1,565 ps, because the long buses are buffered only in the
   placement step.

tile-route-1
   The tile was taken through port buffering, the clock tree, repair at SS and
   FF in both modes, routing on M2 to M5 and GDS, on a core of 61.29 um sized
   from the growth that the first routed tile showed (8% from the scan netlist,
   where 15% had been assumed, which had left that tile at 55.1%). The whole
   sign-off run passed every check (SIGNOFF PASS, excerpt in
   ``tile-route-1.signoff.txt``). A first whole run on the earlier outline had
   failed ``electrical`` on nine ports that met logic with no buffer, which
   port buffering at the start of the clock-tree stage fixed.

   .. list-table::
      :header-rows: 1

      * - figure
        - value
      * - setup slack, func, SS
        - +22.2 ps
      * - hold slack, func, FF
        - +7.1 ps
      * - clock insertion, SS (mean)
        - 183 ps
      * - clock skew, SS
        - 18.1 ps
      * - clock slew, TT
        - 26.8 ps
      * - utilisation
        - 58.1%
      * - IR drop
        - 0.28%
      * - power (workload, TT)
        - 7.10 mW
      * - router violations, DRC
        - 0, 0

   Not proved: 92 of 10,687 compare points of the rtl check (rank 11 walk
   bits) rest on 20,000 random cycles, as the check allows. The DRC deck ran on
   36 of the die's 49 windows.

top-route-1
   The top was taken from placement to GDS on tile views written from the
   routed tile, one corner a session. The tiles' clock runs from the west pin
   on a trunk to a hub at the centre of the sixteen tile clock pins and on
   through a four-level H-tree, and the top's own registers get a tree of their
   own behind a delay chain sized to the tiles' insertion. The first whole
   sign-off run (40 minutes) failed five groups for causes in the flow or the
   configuration, and four more on the testbench of that time.

   .. code-block:: text

      FAIL  crossings  fail unlisted/func: 83 crossings with no [[crossing]] entry
      FAIL  slack      fail setup/func/SS: -0.11614 ns, rst_n to u_core_reset_sync.stage1
      FAIL  drc        fail rule/M6.W.2: 1275 of 'Max. vertical width of M6 : 640nm'
      ERROR record     runs/signoff.csv has no row for twc_top

   * The handshake's levels and held words were listed as a synchroniser and
     two qualified crossings.
   * The reset inputs' zero input delay was taken against the synchroniser's
     clock pin, which added about 450 ps of clock latency to a bound that
     ignores clock latency. Taken against the clock alone, the path has no
     miss.
   * The M5 to M8 via stacks left M6 pads as tall as the 0.8 um M8 straps.
     With 0.6 um straps the deck found no violation.

top-route-2
   The rebuilt top with those fixes passed every timing and logic check in
   ``--only`` runs. Flat insertion is 513.5 ps at SS with 79.0 ps of skew, and
   288.1 ps with 62.7 ps at FF (own check, limits 590 and 100 ps). The skew
   moved between builds (41 ps, then 79 ps), because the delay chain of the
   top's registers is balanced on placement estimates and the H-tree buffers
   legalise differently each time. The 68 scan chains shift clean and no
   output is unknown after the minimum resets (own checks). IR drop was 1.47%
   on VDD and 1.44% on VSS with the 0.8 um straps, and was not measured again
   on the 0.6 um straps.

top-bench-1
   The first top bench compiled one coroutine of every test (a 10 MB C++
   function that had not compiled after 30 minutes) and took about 190 s for
   its seven runs. One initial block per test, and programming the 2,352 tile
   words with cfg_clk at the core clock's rate, brought the build under a
   minute and the runs to 108 s. The runs found two RTL faults: a second
   acknowledge with no request after a core reset restarted an access, and a
   clear two edges late after a tile write. Mutation testing then left nine
   survivors of 30 and 20; the workload never reached TOT bins 3 and 4 and read
   back no tile's words. With thresholds over all bins and a sampled read-back
   of every tile, 27 of 30 and the control mutants are caught (signoff
   ``--only mutants``, 886 s).

top-route-3
   The whole sign-off run of the top on commit ``e6391ee`` (RTL, tile and top
   layouts as built by ``make tile top``) passed 27 checks, among them slack
   in both modes at every corner, crossings, equivalence, gatesim, coverage
   (99.1% of lines and branches), mutants (27 of 30, 20 of 20), LVS, DRC and
   the levels check against the tile's passing run. It failed ``power`` and,
   behind it, ``ir``, because the workload programs the tile words with
   cfg_clk at the core clock's rate (excerpt in ``top-route-3.signoff.txt``).

   .. code-block:: text

      FAIL  power  fail period/cfg_clk: the workload test=workload runs cfg_clk at 0.892 ns,
                   and the mode func signs it off at 10 ns

   The power run now takes ``+slow_setup``, which keeps cfg_clk at 10 ns, and
   its activity is counted from the start of traffic. A sign-off run of
   ``power`` and ``ir`` alone then passed: 119.5 mW (the sixteen tiles at
   7.10 mW each from their own run) and an IR drop of 1.60% (11.2 mV) with the
   bumps' feed points, against the top's 2.0%. The whole run has not yet been
   repeated with this setting.

   .. list-table::
      :header-rows: 1

      * - figure
        - value
      * - setup slack, func, SS
        - +112.7 ps
      * - hold slack, FF
        - +5.4 ps
      * - setup slack, shift, SS
        - +4.49 ns
      * - clock slew, TT
        - 25.9 ps
      * - flat insertion and skew, SS (own check)
        - 514.0 ps, 81.4 ps
      * - flat insertion and skew, FF (own check)
        - 290.0 ps, 65.0 ps
      * - flat timing, func (own check): setup at SS, hold at FF
        - +22.2 ps, +5.4 ps
      * - flat timing, shift (own check): setup at SS, hold at FF
        - +4,469 ps, +5.4 ps
      * - SLVT share (own check): tile, top, block
        - 5.7%, 22.1%, 6.9%
      * - cells, both levels
        - 164,030
      * - wire length, top
        - 351,986 um
      * - router violations, DRC
        - 0, 0

top-route-4
   The whole sign-off run of the top was repeated with the power run's
   setting and gave SIGNOFF PASS (29 checks passed, excerpt in
   ``top-route-4.signoff.txt``), with power at 119.5 mW and an IR drop of 1.60%.
   Its figures are recorded in ``signoff.csv``.

top-route-5
   The flat skew had read 41, 79 and 81.4 ps at SS in three builds of the same
   RTL (71.0 ps at TT and 65.0 ps at FF in the last), against the limit of
   100 ps. In each, the top's registers came 50 to 80 ps before the tiles'
   registers. The delay chain ahead of the spine's tree was sized with the
   derates removed and the SDC read before the tree was built, and in whole
   BUFx4 steps of about 33 ps, so it stopped one to two steps short.

   The chain is now sized on late arrivals at SS with the SDC's derates and
   propagated clocks, as the flat check counts them. The tiles' range is each
   tile clock pin's arrival plus the min and max clock tree delays of the SS
   view at that pin's slew (the view's min carries the early derate and is
   brought to the late one). The last buffer of the chain then takes the best
   of nine masters, and global routing tunes it again with estimates that
   follow the extraction rules.

   .. code-block:: text

      spine delay 5: tiles 478.7 to 499.5 ps, spine 468.8 to 495.4 ps, spine middle -7.0 ps off
      spine delay of 5 buffers on routed wires: tiles 471.0 to 494.8 ps, spine 456.8 to 484.8 ps, spine middle -12.1 ps off
      spine delay tuned on routed wires: tiles 471.0 to 494.8 ps, spine 457.5 to 485.6 ps, spine middle -11.3 ps off

   Flat insertion and skew on the routed design, with sign-off's extracted
   SPEF of each corner (own check, the same figures in func and shift):

   .. list-table::
      :header-rows: 1

      * - corner
        - before (top-route-3)
        - after (top-route-5)
      * - SS
        - 514.0 ps, 81.4 ps
        - 496.0 ps, 29.2 ps
      * - TT
        - 371.2 ps, 71.0 ps
        - 356.1 ps, 34.4 ps
      * - FF
        - 290.0 ps, 65.0 ps
        - 277.3 ps, 37.3 ps

   Moving the spine's registers about 50 ps later costs the top's setup
   margin: the worst setup slack at SS fell from +112.7 ps (sign-off,
   top-route-3) to +34.6 ps in the flow's report on extracted wires, and
   +36.2 ps in sign-off (clean-2). Hold at FF is +6.3 ps. The shift-mode
   figures before were not measured, because OpenSTA passes no clock edge
   through a gate whose test enable is held at 1. The check now frees scan_en
   for the arrivals. This build had no whole sign-off run.

clean-1
   ``make signoff`` on a fresh clone of ``8114073`` with an empty build folder
   and pinned thread counts (8 for the layout and for sign-off, 4 for the own
   checks) built both levels from RTL to GDS in one run of 83 minutes. Both
   sign-off runs gave SIGNOFF PASS and every own check passed. The flat clock
   figures equal those of top-route-5, built in another folder. The top's
   mutant draw left one survivor (tile 3's first reciprocal rank, quotient
   bit 3 stuck at 0), which the bench of that commit no longer reached after
   its extremes run was cut from four tiles to two. The workload now draws one
   code in sixteen from 1 to 31, and a run of ``--only design,bench,mutants``
   caught 30 of 30 and 20 of 20.

clean-2
   The same on a fresh clone of ``79b2a14``, which holds that bench change,
   in one run of 84 minutes with every check passing. It was the first clean
   build to pass every check, and clean-3 repeats it for the release. The
   verdict lines of both levels, the worst paths and what was
   not run are in ``clean-2.signoff.txt``. The figures are recorded in
   ``signoff.csv`` by the run itself (``--record``).

   .. list-table::
      :header-rows: 1

      * - figure
        - tile
        - top with sixteen tiles
      * - setup slack, func, SS
        - +22.2 ps
        - +36.2 ps
      * - hold slack, FF
        - +7.1 ps
        - +6.3 ps
      * - setup slack, shift, SS
        - +4.64 ns
        - +4.49 ns
      * - clock skew at the registers, SS (sign-off)
        - 18.1 ps
        - 28.3 ps
      * - clock slew, TT
        - 26.8 ps
        - 23.8 ps
      * - IR drop
        - 0.28%
        - 1.60%
      * - power, workload at TT
        - 7.10 mW
        - 119.1 mW
      * - router violations, DRC
        - 0, 0
        - 0, 0

   The own checks on the flat block, from sign-off's SPEF of each corner:

   .. list-table::
      :header-rows: 1

      * - check
        - result
      * - insertion and skew, SS, TT, FF (func and shift alike)
        - 496.0 and 29.2 ps, 356.1 and 34.4 ps, 277.3 and 37.3 ps
      * - flat timing, func: setup at SS, hold at FF
        - +22.2 ps, +6.3 ps
      * - flat timing, shift: setup at SS, hold at FF
        - +4,492.9 ps, +6.3 ps
      * - SLVT share: tile, top, block
        - 5.7%, 19.5%, 6.7%
      * - stage balance, lowest arithmetic rank
        - 633.4 ps (rank 1), floor 490 ps
      * - clones, scan shift, reset from X
        - none, 4 and 68 chains clean, no unknown output

   Spread of the flat skew at SS over builds, before and after the spine
   chain was sized on sign-off's terms:

   .. list-table::
      :header-rows: 1

      * - builds
        - skew at SS
      * - before: top-route-2 (two builds), top-route-3
        - 41, 79.0, 81.4 ps
      * - after: top-route-5, clean-1, clean-2
        - 29.2, 29.2, 29.2 ps

   Not run or not judged: the DRC deck ran on 36 of the tile's 49 windows and
   186 of the top's 930 windows (the sign-off's draw), and markers in the
   rules that stock blocks break too (8 rules at the tile, 12 at the top) are
   not judged. At the tile, 92 of 10,687 compare points of the RTL check
   (rank 11 walk bits) rest on 20,000 random cycles in 64 runs, not on a
   proof. Equivalence and the RTL check compare with scan_en at 0, and the
   scan outputs are left to the scan shift check. Only the sign-off's fixed
   mutant draw was run.

clean-3
   ``make release`` on a fresh clone of ``e06d1cf`` with an empty build folder:
   ``make signoff`` (both levels from RTL to GDS, the whole sign-off of each
   with ``--record``, the own checks), then both levels' sign-off again with
   ``--release``, then ``make views``. This is the build of release 1.0. Its
   verdict lines and worst paths are in ``clean-3.signoff.txt``, and excerpts of
   the hand-off timing reports in ``clean-3.timing.txt``.

   Every check passed. The whole runs' figures, the flat clock figures and
   the own checks' results equal those of clean-2 (power 119.1 mW), and the
   runs with the release bars compared the main figures with ``signoff.csv``
   (``record``) and passed. The release bars were also passed by clean-2's
   build. ``make views`` wrote both levels' views and the top's abstract and
   three Liberty views loaded in a fresh session with every pin on its edge
   and layer. The router's own timing reports of the views read the tile's
   worst setup slack at SS as 14.0 ps against sign-off's 22.2 ps on the same
   path, because the two extract the wires differently, and sign-off's
   figure is the one signed off.


eco1-1
   The first whole sign-off of the ECO'd top (``signoff/twc_top_eco1.toml``)
   on the layout of ``make eco1``: 177 cone cells copied into the released
   top (175 gates and the two flops of ``CAL_CONTROL.step_shift``), 44 dead
   gates swept, 2 cells added by the repair of the new paths, 301 nets
   rerouted, no router violation. Setup slack at SS fell from +36.2 to
   +26.5 ps, because ``u_tile_bus_hub.done`` now also drives the copied cones
   (2 loads became 5) on the unchanged worst path to
   ``u_calibration.needed``. The new paths themselves keep 49.7 ps at SS and
   21.3 ps of hold at FF in the router's extraction.

   Twenty-five checks passed, among them equivalence with the patched
   synthesis, the RTL check, the bench on RTL and both netlists, coverage,
   mutants (30 of 30, 20 of 20), slack, DRC and LVS. Six failed:

   ::

      FAIL  parasitics   10 of 15193 loaded nets have no or partial parasitics
                         (unrouted or open?): _02247_, _02252_, clknet_leaf_70_clk, ...
      ERROR power        the parasitics do not fit the layout
                         (instance u_reg_core.cal_step_shift\[1\]$_SDFFE_PP0P_:SI not found)
      FAIL  frozen       1 frozen.except names that match no change: eco1_*
      FAIL  levels       twc_tile: no run of its own has judged this GDS
      ERROR record       runs/signoff.csv has no row for twc_top_eco1

   Every net of the first two touched a new flop. The flops read from the
   netlist keep their brackets escaped in the database
   (``csr_wdata\[6\]``), and the ECO created the new ones with bare
   brackets, so the DEF named them differently from the netlist that
   sign-off writes from it. The wiring itself was complete: OpenSTA on the
   same SPEF annotated every net. The ECO now escapes the new flops' names,
   and a run of ``--only parasitics,frozen,power,ir,placement`` passed. The
   frozen check takes no entry for cells that touch no kept item, so the
   added gates left the ``except`` list, which now holds the two new flops
   and the 44 swept gates. ``levels`` and ``record`` need the tile's own run
   and a first ``--record`` run, which ``make signoff`` gives. IR drop read
   0.72% in this run, because the tile's power comes from its own run.


random-start-1
   ``make bench-random-start`` and ``make test-bench-random-start`` in the
   working tree at ``94a1271``: the top bench's ``resets`` run, built through
   the simulator's Verilator interface, from twelve starts in which every
   register holds random values until the bench's first reset.

   ::

      patched RTL     seed 1 to 12: exit 0 BENCH PASS          RANDOM START PASS: 12 seeds
      release 1.0     seed 1, 2, 4, 7: Assertion failed in twc_top_tb.dut.u_tile_bus_hub.select_one_hot
                      seed 8: Assertion failed in twc_top_tb.dut.u_reg_core.acknowledge_rises_on_request
                      seed 3, 5, 6, 9 to 12: BENCH PASS

   Release 1.0's assertions of the top were checked from time 0, so the
   random bus select and handshake levels fired them before any reset. The
   patch arms each of the top's assertions by the first reset of its domain,
   as the tile's already were. The simulator's own two-state start was tried
   first and does not serve: it also randomizes the flags that hold the
   frozen tile's assertions off, which then fire on both releases in most
   seeds.

clean-5
   ``make release`` on a fresh clone of ``d4f5dc3`` with an empty build folder
   and an empty home folder: the tile, the released top and the ECO from RTL to
   GDS, the ECO'd top proved equal to the patched RTL by the flow's own step,
   the whole sign-off of the three with ``--record``, then the three again with
   the release bars beside the own checks of both tops, then ``make views``.
   This is the build of release 1.1, and it took 178 minutes on 15 cores (8
   threads for the layout and each sign-off run, 4 for the own checks), with
   CI from another fresh clone running beside it for 24 of them. Every check
   passed. Its verdict lines, the ECO's frozen figures and the ECO'd top's
   worst paths are in ``clean-5.signoff.txt``. ``make views`` wrote the views
   of the tile and the ECO'd top, and the top's abstract and three Liberty
   views loaded in a fresh session. The views' manifest notes uncommitted
   changes in the clone, which are the rows that the runs themselves recorded
   in ``runs/signoff.csv``.

   The tile and the released top came out bit for bit as in the working build
   (their routed databases compared equal), and their sign-off figures equal
   those of clean-3 in every row of ``signoff.csv``. A layout-only rebuild in
   another fresh clone (``make tile top eco1``, 5.5 minutes) had given the same
   ECO'd DEF before.

   .. list-table::
      :header-rows: 1

      * - figure
        - released top
        - ECO'd top
      * - checks passed, whole run and with the release bars
        - 29, 30
        - 30, 31
      * - setup slack, func, SS
        - +36.2 ps
        - +26.5 ps
      * - hold slack, FF
        - +6.3 ps
        - +6.3 ps
      * - clock skew at the registers, SS (sign-off)
        - 28.3 ps
        - 28.3 ps
      * - IR drop
        - 1.60%
        - 1.60%
      * - power, workload at TT
        - 119.1 mW
        - 119.1 mW
      * - cells added, removed, resized, moved (goal)
        -
        - 179 (at most 195), 44, 0, 0
      * - nets rerouted (goal)
        -
        - 379 (at most 400)

   The own checks on the flat block, from sign-off's SPEF of each corner:

   .. list-table::
      :header-rows: 1

      * - check
        - released block
        - ECO'd block
      * - insertion and skew at SS, TT, FF (func and shift alike)
        - 496.0 and 29.2, 356.1 and 34.4, 277.3 and 37.3 ps
        - 495.9 and 28.1, 356.0 and 33.6, 277.3 and 36.6 ps
      * - flat timing, func: setup at SS, hold at FF
        - +22.2, +6.3 ps
        - +22.2, +6.3 ps
      * - flat timing, shift: setup at SS, hold at FF
        - +4,492.9, +6.3 ps
        - +4,495.0, +6.3 ps
      * - SLVT share of the top, of the block
        - 19.5%, 6.7%
        - 19.9%, 6.7%
      * - clones, scan shift, reset from X
        - none, 68 chains clean, no unknown output
        - none, 68 chains clean (chain 64 with 819 flops), no unknown output

   The worst setup path of the ECO'd top is the released top's path to
   ``u_calibration.needed[12]``, now from ``u_tile_bus_hub.done``, whose flop
   drives three more loads in the copied cones. The new paths keep about
   50 ps at SS. Not run or not judged: the DRC deck ran on a sample of the
   top's windows (186 of 930), markers in the rules that stock blocks break
   too are not judged, equivalence and the RTL check compare with scan_en at
   0, and only the sign-off's fixed mutant draw was run in this build.

rebuild-1.0
   ``make release-1.0-layout THREADS=4 SIGNOFF_CORES=4`` in a fresh clone of
   main at ``3934e5a``, with an empty build folder and an empty home folder.
   The target added a work tree of release 1.0's commit ``5ccb76c`` under
   ``build/releases/1.0``, gave it a build folder of its own and ran that
   commit's ``make tile top`` in it, in 4 minutes 5 seconds. The routed DEFs
   of the tile and the top are byte for byte those of clean-5, whose tile and
   released top are release 1.0's. Both releases were built with 8 threads,
   and 4 threads gave the same layout.

   ::

      Preparing worktree (detached HEAD 5ccb76c)
      [INFO DRT-0199]   Number of violations = 0.
      mode func, extracted wires, times in ps
      corner       setup setup TNS      hold  hold TNS clock min      mean       max      skew      slew
      slow          14.0       0.0      23.1       0.0     174.1     184.0     192.4      18.3      42.2

rebuild-1.1
   ``make release-1.1-layout`` with the same settings in the same clone,
   right after: a work tree of ``b975341`` under ``build/releases/1.1`` and
   that commit's ``make tile top eco1``, in 6 minutes 34 seconds, with other
   jobs keeping the load at about 6. The ECO applied its patch to its own copy
   of the frozen RTL, as in clean-5, and all three routed DEFs equal clean-5's.

   ::

      cells added gate 175
      cells added flop 2
      cells added repair 2
      nets rerouted 301

   .. list-table::
      :header-rows: 1

      * - routed DEF
        - clean-5 (SHA-256)
        - rebuild-1.0
        - rebuild-1.1
      * - tile
        - ``31fe8447...``
        - equal
        - equal
      * - released top
        - ``e2d4277a...``
        - equal
        - equal
      * - ECO'd top
        - ``f4f665cd...``
        - not built
        - equal

   A second call of ``make release-1.0-layout`` reused the work tree and
   found every stage up to date (4 s). A work tree at another commit and a
   plain folder in its place are both refused. Not run: the releases' whole
   ``make release`` (sign-off, release bars, own checks and views) from these
   work trees. Their dry runs (``make -n``) pass 4 threads to every layout
   call and ``-j 4`` to every sign-off run.

rev2-1
   The first build of revision 2.0 (commit ``018c4dd``, RTL with the damped
   step, spare cells in both levels) in the working build folder, through
   GDS in 3.5 minutes, then a whole sign-off of each level without
   ``--record``. The tile passed every check but ``record``, whose only miss
   was power (7.26 mW against release 1.1's recorded 7.10 mW, outside its
   2% band), as expected of a changed design before its first recorded run.
   The top failed ``record`` and ``levels`` for the same reason, and failed
   static IR drop::

      FAIL  ir           1 of 2 items passed, 1054 s
              fail drop/VSS: 2.4603 % (at most 2), 17.2 mV at rebuffer42262 (150.12, 160.38)

   Release 1.1's worst drop (1.60%) was at the tile supply pins. Here it sat
   at the spine's edge beside the clock hub. The top's own power in a box
   around the hot spot had risen from 1.36 to 1.91 mW, nearly all of it in
   clock buffers (0.55 to 1.03 mW), and the tree builder's report showed
   a deeper and wider spine tree than in release 1.1:

   .. list-table::
      :header-rows: 1

      * - spine tree of ``clk``
        - release 1.1
        - rev2-1
      * - buffers, levels
        - 156, 5 to 6
        - 183, 6 to 7
      * - skew, wire
        - 25.3 ps, 7,125 um
        - 54.6 ps, 9,957 um
      * - buffers inside the spine
        - all
        - 16 of 189, the rest at the channel crossings

   Trials on the placed top found the cause. The tree builder's buffers left
   the spine whenever the spare flops stood in it, whether they were clocked
   or not, kept or not, FIRM or merely placed, and stayed in it when the
   spare flops were deleted or joined the spine's group (``spine_logic``),
   as every other cell of the top's logic does. The spares stage now adds
   each top spare to that group. The rebuilt top (rev2-2) has all 214 clock
   buffers in the spine, a tree skew of 27.1 ps, a flow setup slack of
   +71.6 ps at SS and hold of +7.8 ps at FF. Sign-off's ``ir`` run alone
   read 0.63% on VDD and 0.62% on VSS, but without the tile's sign-off run
   beside it that figure leaves out the tiles' current. The whole sign-off
   of clean-6 gives the real figure (1.63% on either rail, against release
   1.1's 1.60%).

   The tile's figures in rev2-1 (sign-off): setup +28.3 ps at SS, hold
   +6.0 ps at FF, power 7.26 mW, utilisation 58.8%, 192 spares in 16
   groups. Its hold margin fell from release 1.1's +7.1 ps because the tree,
   with 16 more sinks, clocks the worst hold endpoint (``pix_data[10]`` into
   ``rank_tot[0][0]``) 24 ps after the mean arrival, and hold repair pads
   only to its 5 ps margin.

rev2-2
   The top of rev2-1 rebuilt from its spares stage with the spares in the
   spine's group (commit ``8c02b37``). Sign-off's ``ir`` alone passed (VDD
   0.63%, VSS 0.62%, without the tiles' current, as above), and the own checks that need no sign-off parasitics
   passed on both levels: the floorplan and scan check placed and routed
   (tile chains 4 x 889 with four spare flops each, 16 groups within
   14.42 um of every point of the core; top chains 822, 823, 823 and 90,
   spare flops 6, 3, 4 and 1, 14 groups within 20.76 um of every point of
   the spine), the scan shift through all 68 chains, the reset from X and
   the SLVT share.

bench-2
   The top bench after the revision 2.0 changes to it (commit ``2bb496d``),
   against the bench of the commit before, both on the RTL of revision 2.0,
   each mutant draw with ``-j 4`` in its own folder.

   .. list-table::
      :header-rows: 1

      * - mutant draw
        - before
        - after
      * - top, first draw
        - 30 of 30, 20 of 20
        - 30 of 30, 20 of 20
      * - top, ``--seed 2``
        - 26 of 30, 19 of 20
        - 29 of 30, 20 of 20
      * - tile, first draw
        - 30 of 30, 20 of 20
        - 30 of 30, 20 of 20
      * - tile, ``--seed 2``
        - 30 of 30, 20 of 20
        - 30 of 30, 20 of 20

   Four survivors of the second draw at the top, all in tile logic, are now
   caught by the workload: two write-decode faults (tiles 7 and 0), caught
   by a programming order that varies with tile and pixel; an intercept of
   tile 15 loaded whenever its address is on the bus, caught by reading
   every bin of pixels t and 15 - t back after programming; and a stuck tap
   bin bit of tile 2, caught by two tap hits a tile in TOT bins 3 and 4. One
   survivor stays: an inverted clock on one coefficient clock gate, which
   moves that word's write half a cycle earlier. The only hit that could see
   it reads the word at the write edge, and the interface note (section
   "Coefficient write against the pipeline") allows that hit the old or the
   new value, so no pin shows it.

   The nine runs take 133,709 clk cycles, down from 161,156 (the port run
   keeps ``cfg_clk`` at 10 ns only in its two crossing sections, and runs
   write only the words that they use). Their time in the sign-off's bench
   check was 39.6 and 40.5 s on a quiet machine (46.5 and 47.3 s before),
   31.7 s with CI's mutant runs beside it, 39.3 s beside eight busy loops,
   and 39.4 s with both. The same build varied by about a quarter between
   runs minutes apart, so the cycle count is the firmer figure. The bench
   therefore sits at the 40 s that the sign-off command asks for, without a
   margin that a loaded machine cannot use up. Half of it is the workload's
   programming of all 2,880 coefficient and threshold words with their
   read-backs, which the output check needs.

clean-6
   ``make release`` on a fresh clone of ``b936812`` with an empty build
   folder and an empty home folder: both levels from RTL to GDS with their
   spare cells, the routed top proved equal to the RTL by the flow's own
   step, the whole sign-off of both with ``--record``, then both again with
   the release bars beside the own checks, then ``make views``. This is the
   build of release 2.0. It took 101.6 minutes on 15 cores (8 threads for
   the layout and each sign-off run, 4 for the own checks), with CI from
   another fresh clone running beside it for 14 of them. Every check passed.
   The verdicts and the top's worst paths are in ``clean-6.signoff.txt``.
   The routed tile and top equal the working build's (rev2-2) byte for byte.

   .. list-table::
      :header-rows: 1

      * - figure
        - release 1.1 (clean-5)
        - release 2.0 (clean-6)
      * - checks passed, whole run and with the release bars
        - tile 27, 28; ECO'd top 30, 31
        - tile 27, 28; top 29, 30
      * - setup slack at SS, func
        - tile +22.2 ps, ECO'd top +26.5 ps
        - tile +28.3 ps, top +74.4 ps
      * - hold slack at FF
        - tile +7.1 ps, top +6.3 ps
        - tile +6.0 ps, top +7.9 ps
      * - cells at synthesis
        - tile 9,884, ECO'd top 5,960
        - tile 9,884, top 5,962
      * - cell area, sign-off
        - tile 2,161.8 um2, ECO'd top 1,992.5 um2
        - tile 2,187.6 um2, top 2,021.5 um2
      * - spare cells and area
        - none
        - tile 192 (21.0 um2), top 168 (18.4 um2)
      * - tile utilisation, routed
        - 58.1%
        - 58.8%
      * - flat insertion at SS, TT, FF
        - 495.9, 356.0, 277.3 ps
        - 476.5, 345.6, 271.6 ps
      * - flat skew at SS, TT, FF
        - 28.1, 33.6, 36.6 ps
        - 31.5, 33.3, 35.0 ps
      * - static IR drop, worst rail
        - tile 0.28%, top 1.60%
        - tile 0.25%, top 1.63%
      * - power, workload at TT
        - 119.1 mW
        - 121.8 mW
      * - flat timing, func
        - setup +22.2 ps at SS, hold +6.3 ps at FF
        - setup +28.3 ps at SS, hold +6.0 ps at FF
      * - flat timing, shift
        - setup +4,495.0 ps at SS, hold +6.3 ps at FF
        - setup +4,450.9 ps at SS, hold +8.2 ps at FF
      * - SLVT share
        - tile 5.7%, top 19.9%, block 6.7%
        - tile 7.6%, top 20.7%, block 8.5%
      * - stage balance, lowest rank
        - 633.4 ps
        - 637.0 ps

   Three margins are smaller than release 1.1's. The tile's worst hold path
   at FF is now a scan path between two coefficient flops,
   ``u_coef_store.pixel[3].bin[1].intercept[8]`` to
   ``pixel[8].bin[0].intercept[8]`` at its SI (+6.0 ps in both modes). Hold
   repair pads every path only to its 5 ps margin, so which path ends
   nearest that margin, and by how much, moves with the tree, which now has
   16 more sinks. The flat block's hold in ``func`` is that same tile path.
   The flat skew at SS rose by 3.4 ps (31.5 ps against the 100 ps limit),
   and the top's power and drop rose with the spares' clock pins and the
   larger spine tree (121.8 against 119.1 mW, 1.63% against
   1.60%). The top's setup margin grew from +26.5 ps (the ECO's path into
   ``u_calibration.needed``) to +74.4 ps, where the worst path is now an
   input port (``pix_data[276]`` to tile 9's pin).

   The own checks passed: the floorplan and scan check on both levels placed
   and routed (tile chains 4 x 889, four spare flops each, every point of the
   core within 14.42 um of a group; top chains 822, 823, 823 and 90 with 6,
   3, 4 and 1 spare flops, every point of the spine within 20.76 um), the
   scan shift through all 68 chains with 0 wrong bits, 0 unknown samples in
   the reset from X at either level, no cloned register with 16 and 14 spare
   flops listed, insertion and skew and flat timing as above. ``make views``
   wrote both levels' views with their spare lists, read both back, and
   compared 1,728 port checks of the tile and 14,544 of the top with the
   routed levels: the largest differences were -1.29 ps (tile, SS) and
   -4.48 ps (top, SS), within 5 ps.

   Not run in this build: the second mutant draw (run bench-2 has it), and
   the hand-off views' own timing at TT. DRC windows are sampled by the
   sign-off command, as in earlier releases.

rebuild-2.0
   ``make release-2.0-layout THREADS=4`` in a fresh clone of main at
   ``d2525e0``, with an empty build folder and an empty home folder. The
   target added a work tree of release 2.0's commit ``b936812`` under
   ``build/releases/2.0`` and ran that commit's ``make tile top`` in it, in
   4 minutes 33 seconds. Both levels' routed DEFs (``9_detailed_route.def``
   and ``final.def``) are byte for byte clean-6's. The GDS files have the
   same size and differ only in the dates of their library and structure
   headers (1,740 bytes at the top, 834 in the tile), which a comparison that
   skips those two records finds equal. Not run: the release's sign-off, which
   clean-6 holds.

eco2-1
   The metal-only ECO of the saturation flag, made in the working build on
   release 2.0's databases (clean-6's tile and top, and the top's sign-off
   parasitics), from ``make eco2-plan`` through ``make eco2-layout``, and a
   whole sign-off of the ECO'd top (``signoff/twc_top_eco2.toml``, no record)
   before the bench took the change.

   The plan took 22 s: the patch mapped onto 10 spare cells, nine tap nets
   with at least 151.7 ps of setup slack, 22 nets to reroute and the layers
   M1 to M4 and V1 to V3 (specification, section Spare cells, "Fix for
   release 2.1: saturation flag"). The first layout routed the fix with the
   flow's layer range and took two new nets to M5 and M6 (``eco2_wire_1`` on
   M5, ``eco2_wire_8`` on M6) and a tapped net to M5, outside the plan's
   layers and inside the frozen table's. The fix's nets are now routed on M2
   to M4 alone, and the second layout kept them there:

   ::

      nets rerouted 22
      layers of the rerouted nets before: V1 M2 V2 M3 V3 M4
      layers of the rerouted nets after: V1 M2 V2 M3 V3 M4
      held nets 15176, all as in the release
      release cells 675207, all with the same master, place, orientation and status
      rule violations 0 around the fix (28.52 147.68 75.27 158.73 um)

   The stage takes about a minute. The sign-off's frozen check (17 items),
   goals (cells added, removed, resized and moved 0, 22 nets rerouted),
   equivalence with the patched synthesis, the RTL check, slack (+78.9 ps
   setup at SS, +7.5 ps hold at FF), DRC on its sampled windows and the
   other layout checks passed. The bench, gatesim, coverage and mutants
   failed, as expected, because the bench did not yet read STATUS bit 4 from
   the model (``calibration_count`` read ``00010017`` where the unchanged
   bench expected ``00010007``).

   The flow's own proof (``make equivalence-eco2``) ended undecided after
   about 8 minutes, with exit status 2:

   ::

      Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

   The proof of release 2.0's top passes because the synthesis stages lead
   the checker from the RTL to the netlist. Those stages describe release
   2.0, whose RTL lacks the flag, and the ECO netlist is not the patched
   RTL's synthesis, so neither 2.0's stages, nor the patched synthesis's,
   nor both, nor none led to a proof. Naming the spare flop after the RTL's
   register in the proof's copy of the netlist, naming both resets, and a
   search of moved registers alone did not either, and a pairing of
   registers by name is refused with the x values that the top's RTL reads.
   The flow's own proof of the ECO'd top therefore stays open. The same
   netlist is proven by the sign-off's equiv (against the patched RTL's
   synthesis) and rtl (against the patched RTL).

bench-3
   The top bench with the saturation flag (run ``saturated``, under the
   define ``TWC_SATURATED_FLAG`` that only the patched design's file sets),
   by ``signoff run ... --only lock,design,bench,coverage,mutants -j 4`` on
   both designs, each in its own folder.

   .. list-table::
      :header-rows: 1

      * - figure
        - release 2.0's RTL
        - patched RTL
      * - bench runs
        - 9 of 9
        - 10 of 10
      * - cycles
        - 133,709
        - 141,604 (7,895 in ``saturated``)
      * - time, back to back at a load of 11 to 13
        - 33.9 s
        - 37.7 s (``saturated`` 2.6 s)
      * - lines, branches
        - 99.461% (554 of 557), 99.585% (240 of 241)
        - 99.468% (561 of 564), 99.592% (244 of 245)
      * - mutants, first draw
        - 30 of 30 (1 equivalent), 20 of 20
        - 30 of 30 (1 equivalent), 20 of 20
      * - mutants, ``--seed 2``
        - not run
        - 29 of 30, 20 of 20

   The one survivor of the second draw is of release 2.0's kind: an
   inverted clock on a coefficient clock gate of tile 5, which no pin can
   see. The first draw put one mutant into the flag's clear, which the
   ``saturated`` run killed. The model's unit tests (64) pass, and the
   patched RTL passes the reset and ``saturated`` runs from 12 random starts
   (``make bench-random-start-eco2``).

   Each new test failed on a wrong copy of the patched RTL
   (``make test-bench-saturated``, inputs in ``tests/cases/saturated_flag``):

   .. list-table::
      :header-rows: 1

      * - wrong design
        - first failure in ``saturated``
      * - no clear term
        - cycle 1822, STATUS reads ``00030015``, ``00030005`` expected
      * - clear taken from bit 1
        - as the missing clear
      * - no reset term
        - cycle 7317, bit 4 set after the core reset
      * - set at the end of the update
        - cycle 5130, flag clear after the saturated intercept was read back
      * - set on a sum that ends on a rail
        - cycle 1003, at the first exact-rail update
      * - release 2.0's RTL with the define
        - cycle 1794

   At the pins the set can be placed only between the saturating bin's
   read-modify-write and the next access, because no access is performed
   inside a read-modify-write. A copy that sets the flag at the write's
   completion passes the bench. One build of the bench in the sign-off's
   simulator returned 0 from the reference step function when it was called
   inside an assignment pattern passed to a task, so that one exact-rail
   case saturated in both the model and the RTL. The run now computes the
   steps into variables first and checks the model's own flag after each
   case. The bench also took 43.4 s in one loaded sign-off run of release
   2.0's RTL, over the 40 s figure that the sign-off command notes.

bench-4
   The saturated run after the review's findings X1 and X2: an update from an
   intercept already on +2047 and one from -2048, each with the flag clear,
   and the exact-rail updates at every ``step_shift`` (commit ``13d3bc5``).
   The run grew from 7,895 to 10,191 cycles (143,900 for the patched design's
   ten runs), about 20 to 30% longer run back to back at a load of 15. On the
   patched design the function checks passed (bench 14 of 14, lines 99.468%,
   branches 99.592%, mutants 30 of 30 with 1 equivalent and 20 of 20), and
   release 2.0's nine runs passed unchanged (133,709 cycles). That bench
   noted 42 s for the nine runs at a load of 15 to 16, over the 40 s figure.
   The planted fault of X1 (``set_on_value_change``, a flag set only when
   the clamp changes the stored value) passed the bench before and now
   fails:

   ::

      set_on_value_change: exit 1  cycle 9596: register 0002 reads 001a0005, expected 001a0015 (mask ffffffff)
      failed as expected: 6 planted faults of STATUS.saturated

   The patched RTL passed the reset and saturated runs from 12 random
   starts. Not run with this bench: the gate-level runs of the ECO netlist,
   which clean-7 made with the bench of bench-3.

