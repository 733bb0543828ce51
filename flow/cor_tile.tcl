# cor_tile settings, by stage

set DESIGN_NAME cor_tile

# floorplan
# Release 1.0's core is sized in the floorplan stage from the netlist's cell
# area plus the growth of the scan swap, at this utilization, as a near
# square. Release 1.1 sized its core so at 75%, and that core is now fixed
# in whole sites and rows (CORE_SIZE), so that the tile keeps its outline
# while the logic inside it changes. Make's OUTLINE picks 1.1's or 1.0's.
switch -- $::env(OUTLINE) {
    1.1 {
        set CORE_SIZE {816 165}
        set PLACE_DENSITY 0.88
    }
    1.0 {
        set CORE_UTILIZATION 0.60
        set PLACE_DENSITY 0.70
    }
    default {
        error "no outline $::env(OUTLINE): 1.1 or 1.0"
    }
}
set CORE_ASPECT_RATIO 1.0
# four rows and twenty sites on every side, so that the rows keep the kit's
# track and rail phases
set CORE_MARGIN 1.08
set PDN_TCL flow/cor_tile.pdn.tcl
set IO_PLACEMENT_TCL flow/cor_tile.pins.tcl
# within the sign-off rule of 30 um from a tap along both wells
set TAPCELL_DISTANCE 25
# Signal wires run from M2 up, as at the top: M1 serves only the cells'
# own pins, reached by M1-M2 vias. With the spares in, the router laid
# three M1 stubs along pins over their V0 (the deck's V0.M1.AUX.3).
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M5
set SCAN_ENABLE scan_en

# place
# segments: {scan-in port, scan-out port, direction of flow}
set SCAN_SEGMENTS {
    {scan_in[0] scan_out[0] north}
    {scan_in[1] scan_out[1] south}
}

# spare cells: nine sets of 11, about 1% of the tile's cells, each spare
# with a tie cell. AOI21 and OAI21 are left out: with all their inputs on
# one net, the router laid rings of wire around their nested input pins.
set SPARE_SET {
    {DFFHQNx1_ASAP7_75t_R 1}
    {NAND2x1_ASAP7_75t_R 2}
    {NOR2x1_ASAP7_75t_R 2}
    {AOI22x1_ASAP7_75t_R 1}
    {OAI22x1_ASAP7_75t_R 1}
    {AO22x1_ASAP7_75t_R 1}
    {INVx1_ASAP7_75t_R 2}
    {BUFx2_ASAP7_75t_R 1}
}
set SPARE_TIE_CELL TIELOx1_ASAP7_75t_R
set SPARE_CLOCK_PORT clk
# how far from its target a set's cell may stand, um
set SPARE_REACH 5

# clock tree
# Clock buffers are RVT, like nearly all of the flops. The skew bound keeps
# the registers on port paths near the mean arrival, which the port budgets
# count from.
set CLOCK_BUFFERS {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set CLOCK_ROOT_BUFFER BUFx12f_ASAP7_75t_R
set CLOCK_MAX_SKEW 30
# Gated nets of at most this many flops get a small root buffer. Release
# 1.3 removed it, and the ICGx1 then drove its flops itself at 59.7 ps of
# clock slew at TT against sign-off's 60. An ICGx2 in its place gave 32 ps,
# but its flops' clock came 14 ps earlier than the rest, which doubled the
# hold buffers on the scan hops out of them (320 to 626) and put the
# routed core at 85.2%.
set CLOCK_TREE_TCL flow/cor_tile.clock.tcl
set GATED_NET_MAX_FLOPS 16
set GATED_ROOT_CELL BUFx2_ASAP7_75t_R
# Hold is repaired to 8 ps. In the first layout with the spares, 5 ps left
# the scan inputs of the shadow registers at +7.0 ps at FF in sign-off,
# below the goal of +7.5.
set HOLD_MARGIN 8

# route
# Detailed routing starts only from global routes whose worst slacks are
# above these, in ps.
set ROUTE_SETUP_GATE -15
set ROUTE_HOLD_GATE -5
# Fill comes in every flavour in use, since a gap is filled with the
# flavour of the cells beside it.
set FILL_CELLS {}
foreach vt $VT_LIST {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend FILL_CELLS ${cell}_ASAP7_75t_$vt
    }
}

# final
# Setup slack that the routed tile is to keep, in ps. With the spare sets
# in among the lags, the paths into the high sum bits came out at +0.8 ps
# in the router's timing (+9.1 ps at sign-off), so the last round repairs
# them to this.
set ECO_SETUP_MARGIN 15
# A routed tile whose hold in the router's timing is below this, in ps,
# gets the last round too. Routed from M2 up, the tile came out at +5.8 ps
# at FF here, and sign-off read +6.5 ps on a shadow register's scan input.
set ECO_HOLD_FLOOR 7
