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
   * - tile at 70%
     - cor_tile
     - routed, final timing
     - +7.3
     - 0
     - +6.8 (FF)
     - 0
     - 0
     - 1550, 74%
     - Release 1.1: denser tile and smaller die
   * - tile at 75%
     - cor_tile
     - routed, final timing
     - +24.9
     - 0
     - +8.5 (FF)
     - 0
     - 0
     - 1546, 79%
     - Release 1.1: denser tile and smaller die
   * - tile at 80%
     - cor_tile
     - routed, final timing
     - +11.1
     - 0
     - +5.8 (FF)
     - 0
     - 0
     - 1550, 84%
     - Release 1.1: denser tile and smaller die
   * - tile at 85%
     - cor_tile
     - routed, final timing
     - +6.6
     - 0
     - +6.9 (FF)
     - 0
     - 0
     - 1548, 89%
     - Release 1.1: denser tile and smaller die
   * - top, 6 um channels, strip at 60%
     - chabahar_cor
     - placement (level counters in the spine)
     - -2849.4
     - --
     - -51.3 (SS)
     - --
     - --
     - 40,184 in the core, 71%
     - Release 1.1: denser tile and smaller die
   * - top, 6 um channels, strip at 50%
     - chabahar_cor
     - clock tree (hold repair stopped)
     - +2.0
     - 0
     - -68.9 (SS)
     - --
     - --
     - --
     - Release 1.1: denser tile and smaller die
   * - top, 6 um channels, strip at 45%
     - chabahar_cor
     - clock tree (hold repair stopped)
     - -10.9
     - -26.0
     - -60.1 (SS)
     - --
     - --
     - --
     - Release 1.1: denser tile and smaller die
   * - top, 6 um channels, strip at 40%
     - chabahar_cor
     - routed (shorts at the tiles' edges)
     - +29.1
     - 0
     - +1.9 (FF)
     - 0
     - 8 (272 at the notch left out)
     - --
     - Release 1.1: denser tile and smaller die
   * - top, 7.776 um channels
     - chabahar_cor
     - routed (an M8 strap by the notch)
     - +48.5
     - 0
     - +1.1 (FF)
     - 0
     - 1 (272 at the notch left out)
     - --
     - Release 1.1: denser tile and smaller die
   * - release 1.1
     - cor_tile
     - clean make signoff from RTL, hand-off, whole sign-off (SIGNOFF PASS), release run
     - +28.3 (sign-off, SS)
     - 0
     - +9.2 (FF, sign-off)
     - 0
     - 0; sign-off drc 0
     - 1534, 78.7% routed
     - Release 1.1: denser tile and smaller die
   * - release 1.1
     - chabahar_cor
     - clean make signoff from RTL, hand-off, whole sign-off (SIGNOFF PASS), release run
     - +160.6 (sign-off, SS)
     - 0
     - +11.6 (FF, sign-off)
     - 0
     - 0 (272 at the notch left out); sign-off drc 0
     - 3,132 own cells
     - Release 1.1: denser tile and smaller die
   * - ECO 1, first layouts
     - chabahar_cor_eco1
     - ECO stage, final stage, sign-off checks one by one
     - -78.6 (flow, SS) before the final stage's repair on one layout
     - --
     - +5.8 (FF, flow)
     - --
     - 0 (272 at the notch left out)
     - cells added 321 to 378
     - Release 1.2: ECO 1, dropped integrations and the overrun interrupt
   * - release 1.2
     - chabahar_cor_eco1
     - clean make signoff from RTL through ECO 1, hand-off, whole sign-off (SIGNOFF PASS), release run
     - +130.6 (sign-off, SS)
     - 0
     - +11.7 (FF, sign-off)
     - 0
     - 0 (272 at the notch left out); sign-off drc 0
     - 3,145 own cells; 254 added, 166 removed
     - Release 1.2: ECO 1, dropped integrations and the overrun interrupt
   * - gated tile, core sized by cells
     - cor_tile
     - routed, sign-off power
     - --
     - --
     - --
     - --
     - --
     - die 48.33 um; 4.945 mW
     - Release 1.3: power recovery
   * - gated tile, 1.1's core, root buffers removed
     - cor_tile
     - routed, whole sign-off
     - +36.3 (sign-off, SS)
     - 0
     - +8.0 (FF, sign-off)
     - 0
     - 0
     - 4.680 mW
     - Release 1.3: power recovery
   * - release 1.3
     - cor_tile
     - clean make signoff from RTL, hand-off, whole sign-off, release run
     - +37.2 (sign-off, SS)
     - 0
     - +8.7 (FF, sign-off)
     - 0
     - 0
     - 1,609.7; 4.555 mW
     - Release 1.3: power recovery
   * - release 1.3
     - chabahar_cor
     - clean make signoff from RTL, hand-off, whole sign-off, release run
     - +109.2 (sign-off, SS)
     - 0
     - +12.1 (FF, sign-off)
     - 0
     - 0 (272 at the notch left out); sign-off drc 0
     - 3,140 own cells; 92.14 mW
     - Release 1.3: power recovery
   * - tile with nine spare sets, sum gates ICGx2, hold to 8 ps
     - cor_tile
     - routed, whole sign-off
     - +31.5 (sign-off, SS)
     - 0
     - +9.2 (FF, sign-off)
     - 0
     - 0
     - routed core 85.2% (bound 85%); 4.748 mW
     - Release 1.4: spare cells and hand-off
   * - tile, sum gates' root buffers kept as BUFx2, setup to 15 ps
     - cor_tile
     - routed, whole sign-off
     - +18.4 (sign-off, SS)
     - 0
     - +9.3 (FF, sign-off)
     - 0
     - 0; sign-off drc 3 (V0.M1.AUX.3)
     - routed core 84.8%
     - Release 1.4: spare cells and hand-off
   * - tile routed from M2, hold floor 7 ps
     - cor_tile
     - routed, sign-off slack, clocks, drc, routing
     - +31.5 (sign-off, SS)
     - 0
     - +11.6 (FF, sign-off)
     - 0
     - 0; sign-off drc 0
     - routed core 84.3%
     - Release 1.4: spare cells and hand-off
   * - top with 20 + 4 spare sets
     - chabahar_cor
     - routed, sign-off slack, electrical, clocks
     - +115.6 (sign-off, SS)
     - 0
     - +6.7 (FF, sign-off)
     - 0
     - 0 (272 at the notch left out)
     - --
     - Release 1.4: spare cells and hand-off
   * - top, delay buffers on scan inputs short of hold
     - chabahar_cor
     - routed, sign-off slack, electrical, clocks
     - +117.6 (sign-off, SS)
     - 0
     - +8.8 (FF, sign-off)
     - 0
     - 0 (272 at the notch left out)
     - --
     - Release 1.4: spare cells and hand-off
   * - top with 34 spare sets after review R6
     - chabahar_cor
     - routed, sign-off slack, electrical, clocks
     - +131.4 (sign-off, SS)
     - 0
     - +11.0 (FF, sign-off)
     - 0
     - 0 (272 at the notch left out)
     - --
     - Release 1.4: spare cells and hand-off
   * - release 1.4
     - cor_tile
     - clean make signoff from RTL, hand-off, whole sign-off, release run
     - +31.5 (sign-off, SS)
     - 0
     - +11.6 (FF, sign-off)
     - 0
     - 0; sign-off drc 0
     - 1,642.6 (spares and ties 16.5); 4.624 mW
     - Release 1.4: spare cells and hand-off
   * - release 1.4
     - chabahar_cor
     - clean make signoff from RTL, hand-off, whole sign-off, release run
     - +142.8 (sign-off, SS)
     - 0
     - +10.9 (FF, sign-off)
     - 0
     - 0 (272 at the notch left out); sign-off drc 0
     - 3,333 own cells (spares and ties 122.4); 93.46 mW
     - Release 1.4: spare cells and hand-off
   * - release 1.5 clean run
     - chabahar_cor
     - sign-off
     - +125.1
     - 0
     - +9.6 (FF)
     - 0
     - 0
     - 3292.4
     - Release 1.5: COUNT at one edge and the AXI reset
