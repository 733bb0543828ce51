# cor_tile: one of the 16 correlator tiles, hardened once
kind = "block"
kit = "asap7"

# twice the tile estimate of 20,000 cells
cells = 40000

[limits]
# this level's share of the 3% static drop per rail
ir_drop_pct = 0.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# outline at RTL freeze: 60% utilization of the scan-inserted cell area in a near-square core
[[goal]]
figure = "die_area_um2"
max = 2675
