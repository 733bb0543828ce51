# chabahar_cor_eco1: the correlator core after its first functional ECO, held to the limits of chabahar_cor
kind = "block"
kit = "asap7"

# twice the estimate of 12,000 cells at the top level itself
cells = 24000

[limits]
# this level's share of the 3% static drop per rail
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x64 = 3.0 }

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.882
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# samples from the abutting filter bank
[[timing.port]]
name = "x_*"
modes = ["func"]
input_ns = [0.0, 0.330]

[[timing.port]]
name = "y_*"
modes = ["func"]
input_ns = [0.0, 0.330]

[[timing.port]]
name = "integ_strobe"
modes = ["func"]
input_ns = [0.0, 0.425]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.940]
output_ns = [0.0, 0.940]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 0.940]

# one complex product per lag per cycle, 512 at 32 lags
[[goal]]
figure = "bench_products_per_cycle"
min = 512

# outline at RTL freeze: the bounding box of the notched die, set by the 4 x 4 array of tiles
# at 60% utilization, 10 um channels, the west spine and the south strip under the SRAMs
[[goal]]
figure = "die_area_um2"
max = 76335
