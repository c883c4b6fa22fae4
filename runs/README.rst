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
