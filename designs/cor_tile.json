{
  "top": "cor_tile",
  "files": [
    "rtl/cor_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/cor_lag.sv",
    "rtl/cor_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": null,
  "bench": {
    "top": "chabahar_cor_tb",
    "files": [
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
      "tb/chabahar_cor_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_tile_0_0",
    "plusargs": [
      "+test=workload",
      "+test=gaps"
    ],
    "seconds": 40
  },
  "spec": "doc/interface.rst",
  "model": "model/cor_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/cor_tile.tcl",
    "sdc": [
      "constraints/cor_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Performance Highlights of the ALMA Correlators"
    ]
  }
}
