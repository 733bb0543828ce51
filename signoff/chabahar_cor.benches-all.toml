# Extra benches of the top for make signoff and the release runs

# The whole top through one integration of 1,025 dumps, in which all 64
# level counters pass 2^18 samples, each count read from COUNT against the
# samples sent. The main bench never counts that far, so only this bench
# reaches the counters' last segments. Its one run is 1.05 million cycles
# (about 31 s).
[[extra_bench]]
top = "level_counts_tb"
files = [
    "tb/models/sram_activity.sv",
    "tb/models/fakeram_256x64.sv",
    "tb/models/ICGx1_ASAP7_75t_R.sv",
    "tb/models/INVx1_ASAP7_75t_R.sv",
    "tb/models/AO22x1_ASAP7_75t_R.sv",
    "tb/axi_master.sv",
    "tests/level_counts_tb.sv",
]
