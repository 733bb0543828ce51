# chabahar_cor_eco1: the top after ECO 1, with the settings and constraints
# of the routed top of release 1.1, which it starts from

if {$::env(OUTLINE) ne "1.1"} {
    error "ECO 1 changes release 1.1's top: OUTLINE must be 1.1"
}
source flow/chabahar_cor.tcl
set LEVEL chabahar_cor

# final
# Hold that the ECO's timing repair keeps in hand, in ps. The read paths
# from the level counters and the SRAM read register into s_axi_rdata
# cross from core_clk to axi_clk and are tight on setup and on hold at
# once: each VT swap for setup there asked for hold buffers, and at the
# top's 6 ps the repair took about 180 buffers for 16 endpoints that
# missed by under 1 ps.
set ECO_HOLD_MARGIN 2
