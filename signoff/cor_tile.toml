# cor_tile: the correlator tile, hardened once and placed sixteen times
include = "signoff/cor_tile.limits.toml"
design = "designs/cor_tile.json"

# the layout judged; an earlier stage with -D stage=place
[vars]
stage = "final"

[files]
synth = "build/cor_tile/synth.v"
def = "build/cor_tile/$stage.def"
gds = "build/cor_tile/final.gds"

# The same bench with the shadow clock count: its clock gate model reports
# to the count of the lags' shadow clock pulses, which makes every run about
# twice as slow, so only the workload and the back-to-back readouts run here.
[[extra_bench]]
top = "chabahar_cor_tb"
files = [
    "rtl/cor_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/core_reset.sv",
    "rtl/sram_256x64.sv",
    "rtl/requantizer.sv",
    "rtl/stream_pipe.sv",
    "rtl/level_counters.sv",
    "rtl/integration_ctrl.sv",
    "rtl/lta_receiver.sv",
    "rtl/lta.sv",
    "rtl/axi_slave.sv",
    "rtl/chabahar_cor.sv",
    "tb/models/sram_activity.sv",
    "tb/models/shadow_activity.sv",
    "tb/models/fakeram_256x64.sv",
    "tb/models/ICGx1_ASAP7_75t_R.sv",
    "tb/models/INVx1_ASAP7_75t_R.sv",
    "tb/models/AO22x1_ASAP7_75t_R.sv",
    "model/cor_model.sv",
    "tb/axi_master.sv",
    "tb/axi_checker.sv",
    "tb/chabahar_cor_tb.sv",
]
defines = ["SHADOW_COUNT"]
plusargs = ["+test=workload", "+test=dr4_offset"]

# The tile alone, with the lags' sums kept from the specification's
# arithmetic and every pulse of the sums' clock gates counted against the
# cycles with a dump, a carry or a borrow. Its own clock gate model reports
# each gate's latch to the count.
[[extra_bench]]
top = "tile_gates_tb"
files = [
    "rtl/cor_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/cor_lag.sv",
    "rtl/cor_tile.sv",
    "tests/models/gate_activity.sv",
    "tests/models/ICGx1_ASAP7_75t_R.sv",
    "tests/tile_gates_tb.sv",
]
plusargs = ["+test=random", "+test=random_sparse", "+test=correlated", "+test=dump_cases", "+test=low_sweep", "+test=wrap", "+test=idle", "+test=scan"]

[[mode]]
name = "func"
sdc = ["constraints/cor_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cor_tile.shift.sdc"]

# The clock pin is fed from a buffer at a channel crossing.
[[timing.port]]
name = "clk"
driver = "BUFx8_ASAP7_75t_R"
load_ff = 2

# Tile-to-tile hops: 300 ps from the sending register to its pin, 30 ps of
# channel, 583 ps for the receiver, all from the mean clock arrival.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.613]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# 1.0's hold margin at FF
[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.0075
