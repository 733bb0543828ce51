Runs
====

One row for each run that decided something, newest last. Slack is in ps
at the slow corner (SS) for setup and the corner named for hold; a dash
means the figure does not exist at that stage. Overflow is global-route
overflow, DRC the router's violation count, and area the cell area besides
fill and taps. Each run's record names the commit of its inputs.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 9 7 12 8 6 12 18

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area um2
     - record
   * - first synthesis
     - cor_tile
     - synthesis, scan swap
     - --
     - --
     - --
     - --
     - --
     - 1312.6 (1471.8 with scan)
     - First synthesis of the tile and the top
   * - first synthesis
     - chabahar_cor
     - synthesis
     - --
     - --
     - --
     - --
     - --
     - 4857.5 (2751.9 of it SRAM)
     - First synthesis of the tile and the top
   * - first placement
     - cor_tile
     - placement, scan stitched
     - +33.2
     - 0
     - +17.6 (SS)
     - --
     - --
     - 1510
     - First placement of the tile
   * - first placement
     - chabahar_cor
     - placement, scan stitched
     - +51.1
     - 0
     - +13.2 (SS)
     - --
     - --
     - 2623 in the strip
     - First floorplan and placement of the top
   * - clock tree and routing
     - cor_tile
     - routed, filled, GDS, whole sign-off
     - +9.2 (sign-off)
     - 0
     - +8.4 (FF, sign-off)
     - 0
     - 0
     - 1537
     - Clock tree, routing and first sign-off of the tile
   * - clock trees and routing
     - chabahar_cor
     - routed, filled, GDS, whole sign-off
     - +140.5 (sign-off, SS)
     - 0
     - +7.0 (FF, sign-off)
     - 0
     - 0 (272 at the notch left out); sign-off drc 1
     - 48,763 in the core, 65%
     - Clock trees, routing and first sign-off of the top
   * - second review, routed from M2
     - chabahar_cor
     - routed, filled, GDS, whole sign-off (SIGNOFF PASS)
     - +135.0 (sign-off, SS)
     - 0
     - +7.5 (FF, sign-off)
     - 0
     - 0 (272 at the notch left out); sign-off drc 0
     - 48,773 in the core, 65%
     - Second review: resets and strobe, and the top routed from M2
   * - closure at one commit, release 1.0
     - cor_tile
     - clean make signoff from RTL, hand-off, whole sign-off (SIGNOFF PASS), release run
     - +9.2 (sign-off, SS)
     - 0
     - +8.4 (FF, sign-off)
     - 0
     - 0; sign-off drc 0
     - 1537
     - Closure at one commit and release 1.0
   * - closure at one commit, release 1.0
     - chabahar_cor
     - clean make signoff from RTL, hand-off, whole sign-off (SIGNOFF PASS), release run
     - +135.0 (sign-off, SS)
     - 0
     - +7.5 (FF, sign-off)
     - 0
     - 0 (272 at the notch left out); sign-off drc 0
     - 48,773 in the core, 65%
     - Closure at one commit and release 1.0
