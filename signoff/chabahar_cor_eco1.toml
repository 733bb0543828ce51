# chabahar_cor_eco1: the correlator core after ECO 1 (DROPPED and the
# overrun interrupt), made on the routed top of release 1.1
include = ["signoff/chabahar_cor_eco1.limits.toml", "signoff/chabahar_cor.bumps-1.1.toml"]
design = "build/chabahar_cor_eco1/src/design.json"
patience = 3

# The AXI clock is divided from the core clock outside the block with its
# rising edges aligned, so paths between the two are timed as ordinary paths.
related_clocks = [["core_clk", "axi_clk"]]

# the patched RTL synthesized whole, and the changed top
[files]
synth = "build/chabahar_cor_eco1/synth.v"
def = "build/chabahar_cor_eco1/final.def"
gds = "build/chabahar_cor_eco1/final.gds"

# The routed top of release 1.1 stays as it was, but for the cells that
# the ECO adds, removes or resizes.
[frozen]
start = "build/chabahar_cor/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the cells of the old cones that the patch left driving nothing are removed, the timing ECO shifts a few start cells by a site or two as it resizes them or their neighbours, and the new flops join the clock tree at their siblings' leaves"
# except list: written by scripts/eco_frozen.py (make eco-frozen)
# 166 removed, 10 moved (3 of them resized), 17 flops added
except = [
    "_15666_",
    "_15764_",
    "_15774_",
    "_15775_",
    "_15889_",
    "_15890_",
    "_15891_",
    "_15892_",
    "_15909_",
    "_15910_",
    "_15941_",
    "_15949_",
    "_15950_",
    "_15951_",
    "_15952_",
    "_15953_",
    "_15986_",
    "_15987_",
    "_15991_",
    "_15992_",
    "_15994_",
    "_15995_",
    "_15996_",
    "_16003_",
    "_16009_",
    "_16010_",
    "_16012_",
    "_16013_",
    "_16042_",
    "_16044_",
    "_16045_",
    "_16061_",
    "_16077_",
    "_16095_",
    "_16096_",
    "_16097_",
    "_16103_",
    "_16109_",
    "_16110_",
    "_16112_",
    "_16113_",
    "_16127_",
    "_16129_",
    "_16145_",
    "_16146_",
    "_16152_",
    "_16158_",
    "_16159_",
    "_16161_",
    "_16162_",
    "_16178_",
    "_16194_",
    "_16195_",
    "_16196_",
    "_16226_",
    "_16227_",
    "_16228_",
    "_16229_",
    "_16230_",
    "_16231_",
    "_16247_",
    "_16263_",
    "_16267_",
    "_16268_",
    "_16269_",
    "_16304_",
    "_16305_",
    "_16306_",
    "_16322_",
    "_16337_",
    "_16341_",
    "_16342_",
    "_16343_",
    "_16359_",
    "_16375_",
    "_16379_",
    "_16380_",
    "_16381_",
    "_16395_",
    "_16396_",
    "_16412_",
    "_16416_",
    "_16417_",
    "_16418_",
    "_16434_",
    "_16450_",
    "_16453_",
    "_16454_",
    "_16455_",
    "_16486_",
    "_16487_",
    "_16488_",
    "_16489_",
    "_24841_",
    "hold10283",
    "hold10292",
    "hold10297",
    "hold10309",
    "hold11266",
    "hold11268",
    "hold11272",
    "hold11274",
    "hold11284",
    "hold11299",
    "hold11300",
    "hold11307",
    "hold11309",
    "hold11319",
    "hold11323",
    "hold12271",
    "hold12298",
    "hold12303",
    "hold12311",
    "hold12328",
    "hold12330",
    "hold12336",
    "hold12338",
    "hold12339",
    "hold12345",
    "hold12359",
    "hold12386",
    "hold12403",
    "hold13768",
    "hold13793",
    "hold13832",
    "hold3343",
    "hold3344",
    "hold3345",
    "hold3348",
    "hold3349",
    "hold3350",
    "hold3363",
    "hold3364",
    "hold3365",
    "hold3371",
    "hold3379",
    "hold3380",
    "hold3381",
    "hold3382",
    "hold3383",
    "hold3394",
    "hold3395",
    "hold3443",
    "hold4066",
    "hold4076",
    "hold4077",
    "hold4078",
    "hold4079",
    "hold4087",
    "hold4088",
    "hold4092",
    "hold4099",
    "hold4100",
    "rebuffer1179",
    "rebuffer1180",
    "rebuffer1181",
    "rebuffer1182",
    "rebuffer1256",
    "rebuffer1612",
    "rebuffer1613",
    "rebuffer1614",
    "rebuffer1615",
    "rebuffer1616",
    "rebuffer1617",
    "rebuffer475",
    "rebuffer591",
    "_15713_",
    "_15805_",
    "_15948_",
    "_16433_",
    "hold4048",
    "input1293",
    "rebuffer1578",
    "rebuffer355",
    "u_axi_slave.s_axi_rdata[0]$_DFFE_PP_",
    "u_integration_ctrl.windows_left[0]$_DFFE_PP_",
    "u_axi_slave.overrun_irq_enable$_SDFFE_PP0P_",
    "u_integration_ctrl.dropped[0]$_SDFFE_PP0P_",
    "u_integration_ctrl.dropped[10]$_SDFFE_PP0P_",
    "u_integration_ctrl.dropped[11]$_SDFFE_PP0P_",
    "u_integration_ctrl.dropped[12]$_SDFFE_PP0P_",
    "u_integration_ctrl.dropped[13]$_SDFFE_PP0P_",
    "u_integration_ctrl.dropped[14]$_SDFFE_PP0P_",
    "u_integration_ctrl.dropped[15]$_SDFFE_PP0P_",
    "u_integration_ctrl.dropped[1]$_SDFFE_PP0P_",
    "u_integration_ctrl.dropped[2]$_SDFFE_PP0P_",
    "u_integration_ctrl.dropped[3]$_SDFFE_PP0P_",
    "u_integration_ctrl.dropped[4]$_SDFFE_PP0P_",
    "u_integration_ctrl.dropped[5]$_SDFFE_PP0P_",
    "u_integration_ctrl.dropped[6]$_SDFFE_PP0P_",
    "u_integration_ctrl.dropped[7]$_SDFFE_PP0P_",
    "u_integration_ctrl.dropped[8]$_SDFFE_PP0P_",
    "u_integration_ctrl.dropped[9]$_SDFFE_PP0P_",
]
# end of the except list

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "cor_tile"
lef = "build/cor_tile/cor_tile.lef"
gds = "build/cor_tile/final.gds"
lib = { slow = "build/cor_tile/cor_tile_slow.lib", typical = "build/cor_tile/cor_tile_typical.lib", fast = "build/cor_tile/cor_tile_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/chabahar_cor.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/chabahar_cor.shift.sdc"]

# Every input comes from a cell of the neighbouring block, taken as BUFx4;
# the clocks from a BUFx8 of the chip's tree.
[[timing.port]]
name = "clk"
driver = "BUFx8_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = "axi_clk"
driver = "BUFx8_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Both resets are sampled by two-flop synchronizers (reset_sync, core_reset).
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asynchronous resets from outside pins, each sampled as data by two-flop synchronizers of its clocks, so that both of its edges act on clock edges"

# In shift mode test_mode bypasses the synchronizers, and the resets are held.
[[crossing]]
scheme = "other"
from = ["rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers during scan shift; the resets are held inactive by the tester"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Scan ports: chain 7 carries the axi_clk registers, chains 0 to 6 core_clk
# ones. In func mode they share the half period with the tester.
[[timing.port]]
name = "scan_in[7]"
modes = ["func"]
input_ns = [0.0, 0.940]

[[timing.port]]
name = "scan_out[7]"
modes = ["func"]
output_ns = [0.0, 0.940]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# shift mode at 10 ns: every port gets 3.5 ns outside the block
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

# AXI4-Lite answers only OKAY and SLVERR: bit 0 of BRESP and all of RRESP
# stay 0 by the specification.
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp"]
reason = "the slave answers OKAY or SLVERR only, so these response bits are always 0"

# Word addresses ignore the byte offset, no register is wider than 14
# bits, and the specification has every write take the full word.
[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_wstrb", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "bits [1:0] of an address are ignored, no register holds write data above bit 13, and wstrb is ignored as the specification states"

# The ECO's own targets, set from the comparison of the netlists before
# the layout changed: the cones need 163 new cells and 17 new flops.
[[goal]]
figure = "cells_added"
max = 360

# 1.0's hold margin at FF
[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.0075

# start cells that the timing ECO shifts, each listed under [frozen] except
[[goal]]
figure = "cells_moved"
max = 20
