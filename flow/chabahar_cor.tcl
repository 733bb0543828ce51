# chabahar_cor settings, by stage

set DESIGN_NAME chabahar_cor
# No repair for noise that neighbours' switching puts on a net: the top's
# long wires over the tiles would all take buffers, and no limit asks for it.
set NOISE_REPAIR 0

# floorplan
set FLOORPLAN_TCL flow/chabahar_cor.floorplan.tcl
set AFTER_TAPS_TCL {flow/chabahar_cor.sites.tcl flow/chabahar_cor.tracks.tcl}
set PDN_TCL flow/chabahar_cor.pdn.tcl
set IO_PLACEMENT_TCL flow/chabahar_cor.pins.tcl
set TILE_MASTER cor_tile
set SRAM_MASTER fakeram_256x64
# same margin as the tile's, so that the rows keep the kit's track and rail
# phases
set CORE_MARGIN 1.08
# Outline, by make's OUTLINE. Channels between the tiles and the ring around
# the array are exactly one clock buffer site wide, and at least CHANNEL. In
# 1.1 the column pitch is then rounded up to whole pitches of the top's M5
# straps, which sit at the same place in every channel and clear of the
# tiles' pin fields: at 6 um they crossed the pin field of some columns,
# and the router took the hops round them into the tiles' edges. The strip's
# height is taken from the standard cells' area at STRIP_UTILIZATION, and is
# never less than an SRAM with its halos. In 1.1's narrower die the cells set
# it, and the hold buffers of the port paths need room near the pins: at 45%
# and more the hold repair found the rows there packed and left misses of
# 50 to 60 ps. The band over the notch keeps the notch at about a seventh of
# the height. The supply straps keep clear of the notch's edges. Release
# 1.1's strip came out 54 um high, and STRIP_HEIGHT now holds it there, so
# that later logic changes keep 1.1's outline, notch, pins and bumps.
switch -- $::env(OUTLINE) {
    1.1 {
        set CHANNEL 6.0
        set CHANNEL_STRAP_PITCH 5.4
        set STRIP_UTILIZATION 0.40
        set STRIP_HEIGHT 54.0
        set BAND_HEIGHT 16.2
        set NOTCH_SUPPLY_CLEARANCE 1.0
    }
    1.0 {
        set CHANNEL 10.0
        set CHANNEL_STRAP_PITCH {}
        set STRIP_UTILIZATION 0.60
        set BAND_HEIGHT 5.4
        set NOTCH_SUPPLY_CLEARANCE {}
    }
    default {
        error "no outline $::env(OUTLINE): 1.1 or 1.0"
    }
}
set CLOCK_SITE $CHANNEL
set SPINE_WIDTH 5.4
# the thin row of cells above row 3, and its gap to the tiles' north pins
set TOP_ROW_HEIGHT 2.16
set TOP_ROW_GAP 1.08
set NOTCH_WIDTH_SHARE 0.25
# room between the notch and the first SRAM for the Y input registers
set Y_INPUT_WIDTH 5.4
set SRAM_HALO 2.16
# Between the two SRAMs of a pair: the pair's adders and write registers, and
# about 74 hold buffers a macro at the pins (50 ps of hold at every corner).
set SRAM_GAP 15.12
set TAPCELL_DISTANCE 25
# Signal wires run from M2 up; M1 serves only the cells' own pins, reached
# by M1-M2 vias. An M1 wire that the router laid along a pin, across the
# pin's horizontal finger, made the M1 around the cell's V0 wider than the V0
# (the deck's V0.M1.AUX.3).
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M7
set SCAN_ENABLE scan_en
# The reset synchronizers stay out of the chains: test_mode bypasses them,
# and no chain may end on a synchronizer's first stage.
set SCAN_SKIP {u_core_reset.stage_* u_core_reset_axi.stage_* u_axi_reset.stage_*}
# supply bumps above the block, one rail's bumps this far apart
set BUMP_PITCH 50.0
# Supply straps, set by the drop: the tiles draw about 18 mW each (TT, a
# fifth of the inputs toggling), 4 W/mm2 over the die. With these the
# router's own analysis (make ir) reads 2.6% on VDD fed at one point a
# bump, and 1.8% fed at the points under the pads.
set M6_WIDTH 0.576
set M6_PITCH 5.4
# M7 straps may be no wider than 640 nm (the deck's M7.W.2), so M7 has two
# straps of 0.544 um for every 1.088 um one that the drop asked for.
set M7_WIDTH 0.544
set M7_PITCH 2.7
# M8 and M9 straps are at most 2 um wide: each bump row and column gets a
# bus of three, 6 um apart, about the size of a bump's pad. At 3 um apart
# the grid drops every other strap, whose spacing to its neighbours is at
# the rule's limit.
set MESH_WIDTH 2.0
set MESH_STRAPS 3
set MESH_STEP 6.0

# drop analysis: the typical corner's supply, and each SRAM at the power
# that the sign-off counts for it
set SUPPLY_VOLTS 0.7
set MACRO_POWER_MW {fakeram_256x64 3.0}

# place
set PLACE_DENSITY 0.65
# the resets, bounded by set_max_delay into their synchronizers
set ASYNC_INPUTS {rst_n axi_rst_n}
set GLOBAL_PLACED_TCL flow/chabahar_cor.placed.tcl
# The top's own chains, each with the clock port whose registers it takes:
# 4 to 6 on core_clk, split by location, and 7 on axi_clk. Each runs north
# from its scan-in pin and back. Chains 0 to 3 run through the tile columns
# in the netlist.
set SCAN_SEGMENTS {
    {scan_in[4] scan_out[4] north clk}
    {scan_in[5] scan_out[5] north clk}
    {scan_in[6] scan_out[6] north clk}
    {scan_in[7] scan_out[7] north axi_clk}
}

# spare cells: 34 sets of 21, 3.5% of the top's own cells, each spare with
# its tie cells, and no AOI21 or OAI21 (see the tile's). The strip's 30
# sets hold 450 gates, 120 buffers and 60 flops. A trial mapping of the
# strip's own control logic onto these gates took 1.7 to 2.3 of them a
# cell, so ECO 1's 163 cells would take 280 to 380, and its 17 flops up
# to 34 more (review R6-1). Two sets stand at the AXI slave with their
# flops on axi_clk, and two at the integration control.
set SPARE_STRIP_SETS 30
set SPARE_UNIT_SETS {
    {axi_slave 2 axi_clk}
    {integration_ctrl 2 clk}
}
set SPARE_SPINE_SETS 4
set SPARE_SET {
    {DFFHQNx1_ASAP7_75t_R 2}
    {NAND2x1_ASAP7_75t_R 3}
    {NOR2x1_ASAP7_75t_R 3}
    {AOI22x1_ASAP7_75t_R 2}
    {OAI22x1_ASAP7_75t_R 3}
    {AO22x1_ASAP7_75t_R 1}
    {INVx1_ASAP7_75t_R 3}
    {BUFx2_ASAP7_75t_R 3}
    {BUFx4_ASAP7_75t_R 1}
}
set SPARE_TIE_CELL TIELOx1_ASAP7_75t_R
set SPARE_CLOCK_PORT clk
# how far from its target a set's cell may stand, um
set SPARE_REACH 5

# clock tree
# A trunk of our own through the clock sites feeds the tiles, and the tree
# builder makes the strip's trees on its branches. Everything on the
# clocks is LVT: RVT put the tiles' registers 585 ps after the clk pin,
# against the budget of 595.
set CLOCK_TREE_TCL flow/chabahar_cor.clock.tcl
set STAGE_REPORT_TCL flow/chabahar_cor.clock_report.tcl
set CLOCK_TRUNK_CELL BUFx12f_ASAP7_75t_L
# longest wire between two buffers of the trunk's feed, um
set CLOCK_TRUNK_HOP 150
set CLOCK_BUFFERS {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set CLOCK_ROOT_BUFFER BUFx12f_ASAP7_75t_L
set CLOCK_DELAY_CELL BUFx4_ASAP7_75t_L
set CLOCK_MAX_SKEW 30
# No hold margin: the router's timing already holds what switching
# neighbours take from hold, and padding on top of that put hold buffers on
# the long AXI read paths, which then missed setup.
set HOLD_MARGIN 0
# SRAM clocks lead the strip's registers by this much at the slow corner, ps.
# The skew budget across the hierarchy counts the SRAMs' clock pins, and
# each SRAM takes the tree's net nearest the target, up to a buffer's delay
# off it. In 1.1's strip the registers spread over 34 ps at SS, and a lead
# of 100 ps from their mean put an SRAM 112 ps before the latest of them,
# a lead of 75 ps 106 ps.
set SRAM_CLOCK_LEAD [expr {$::env(OUTLINE) eq "1.0" ? 100 : 50}]
# the cell of the SRAMs' clock gates, each driving one macro's clock pin
set SRAM_CLOCK_GATE ICGx5_ASAP7_75t_L

# route
# Detailed routing starts only from global routes whose worst slacks are
# above these, in ps.
set ROUTE_SETUP_GATE -15
set ROUTE_HOLD_GATE -5
set FILL_CELLS {}
foreach vt $VT_LIST {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend FILL_CELLS ${cell}_ASAP7_75t_$vt
    }
}

# views
# The reset selects' test_mode side (A2, the raw reset) is held off in the
# functional mode and carries no path there.
set VIEW_HELD_ARCS {
    {u_axi_reset.u_select A2->Y}
    {u_core_reset.u_select A2->Y}
    {u_core_reset_axi.u_select A2->Y}
}

# final
set ECO_SETUP_MARGIN 0
# Hold that the ECO keeps in hand, in ps. 1.1's first routed top signed off
# +6.6 ps of hold at FF (a scan hop in the level counters), less than 1.0's
# +7.5 ps.
set ECO_HOLD_MARGIN [expr {$::env(OUTLINE) eq "1.0" ? $HOLD_MARGIN : 6}]
# Scan inputs that repair leaves below this hold slack, in ps, get delay
# buffers of their own. With the spares in 1.4, repair left a scan hop in
# the level counters at -0.4 ps, and sign-off read +6.7 ps at FF; with a
# floor of 2 ps it read +8.8 ps.
set ECO_SCAN_HOLD_FLOOR 4
set ECO_SCAN_HOLD_CELL BUFx2_ASAP7_75t_R
# scan_en is held constant in both modes, so the timer leaves its tree's
# slews unjudged; sign-off found 13 pins of it over the limit at SS
set ECO_FREE_CASES {scan_en 0}
