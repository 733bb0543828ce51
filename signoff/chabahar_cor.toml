# chabahar_cor: the correlator core with its 16 tiles and four SRAMs
# The supply feed points follow the outline (make bump-sources), and the
# extra benches the run (signoff/chabahar_cor.benches-*.toml).
include = ["signoff/chabahar_cor.limits.toml", "signoff/chabahar_cor.bumps-$outline.toml", "signoff/chabahar_cor.benches-$benches.toml"]
design = "design.json"
patience = 3

# The AXI clock is divided from the core clock outside the block with its
# rising edges aligned, so paths between the two are timed as ordinary paths.
related_clocks = [["core_clk", "axi_clk"]]

# the layout judged; an earlier stage with -D stage=place
[vars]
stage = "final"
outline = "1.1"
# the extra benches: all, or short for CI (without the long level count run)
benches = "all"

[files]
synth = "build/chabahar_cor/synth.v"
def = "build/chabahar_cor/$stage.def"
gds = "build/chabahar_cor/final.gds"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "cor_tile"
lef = "build/cor_tile/cor_tile.lef"
gds = "build/cor_tile/final.gds"
lib = { slow = "build/cor_tile/cor_tile_slow.lib", typical = "build/cor_tile/cor_tile_typical.lib", fast = "build/cor_tile/cor_tile_fast.lib" }

# The SRAM gate bench and the level counter bench instantiate one module
# each, not the top. Sign-off draws its mutants in the top's flattened
# design, which those benches never build, so as extra benches here they
# caught none and took most of the mutant runs' time (the level counter
# bench's long run alone 35 to 43 s a mutant). They run in make check-gates,
# in CI and in make signoff, beside the top's sign-off.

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

# Release 1.3: power on the workload 15% below release 1.2's 119.74 mW
[[goal]]
figure = "power_mw"
max = 101.8

# 1.0's hold margin at FF
[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.0075
