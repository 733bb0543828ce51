{
  "top": "chabahar_cor",
  "files": [
    "rtl/cor_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/core_reset.sv",
    "rtl/sram_256x64.sv",
    "rtl/cor_lag.sv",
    "rtl/cor_tile.sv",
    "rtl/requantizer.sv",
    "rtl/stream_pipe.sv",
    "rtl/level_counters.sv",
    "rtl/integration_ctrl.sv",
    "rtl/lta_receiver.sv",
    "rtl/lta.sv",
    "rtl/axi_slave.sv",
    "rtl/chabahar_cor.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "axi_clk",
      "period_ns": 1.882,
      "target_ns": 1.882
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "chabahar_cor_tb",
    "files": [
      "tb/models/sram_activity.sv",
      "tb/models/shadow_activity.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/models/ICGx1_ASAP7_75t_R.sv",
      "tb/models/INVx1_ASAP7_75t_R.sv",
      "tb/models/AO22x1_ASAP7_75t_R.sv",
      "model/cor_model.sv",
      "tb/axi_master.sv",
      "tb/axi_checker.sv",
      "tb/chabahar_cor_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=dr1",
      "+test=dr1_strobe",
      "+test=dr2",
      "+test=dr3",
      "+test=dr4",
      "+test=dr4_offset",
      "+test=dr5",
      "+test=resets,axi_reset_fate",
      "+test=gaps",
      "+test=thresh",
      "+test=regs,count_copy"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/cor_model.sv",
  "macros": [
    "fakeram_256x64",
    "cor_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/chabahar_cor.tcl",
    "sdc": [
      "constraints/chabahar_cor.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_products_per_cycle",
    "claimed": 512
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Performance Highlights of the ALMA Correlators"
    ]
  }
}
