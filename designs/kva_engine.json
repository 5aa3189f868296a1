{
  "top": "kva_engine",
  "files": [
    "rtl/kva_pkg.sv",
    "rtl/common/kva_clock_gate.sv",
    "rtl/common/kva_sram.sv",
    "rtl/common/kva_sync.sv",
    "rtl/common/kva_reset_sync.sv",
    "rtl/tile/kva_bias.sv",
    "rtl/tile/kva_cand_stage.sv",
    "rtl/tile/kva_dot.sv",
    "rtl/tile/kva_kv_store.sv",
    "rtl/tile/kva_lane.sv",
    "rtl/tile/kva_out.sv",
    "rtl/tile/kva_silu.sv",
    "rtl/tile/kva_tile.sv",
    "rtl/tile/kva_tile_ctrl.sv",
    "rtl/tile/kva_tile_fill.sv",
    "rtl/tile/kva_wacc.sv",
    "rtl/top/kva_apb_regs.sv",
    "rtl/top/kva_axi_reader.sv",
    "rtl/top/kva_cand_in.sv",
    "rtl/top/kva_engine.sv",
    "rtl/top/kva_fetch_spine.sv",
    "rtl/top/kva_gated_reg.sv",
    "rtl/top/kva_gather.sv",
    "rtl/top/kva_recip.sv",
    "rtl/top/kva_sched.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.68,
      "target_ns": 0.68
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kva_engine_tb",
    "files": [
      "tb/kva_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=user_change",
      "+test=stall",
      "+test=short",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=bias",
      "+test=errors",
      "+test=random",
      "+test=random +seed=7 +pclk_ns=10.003",
      "+test=registers",
      "+test=reset_window"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/kva_model.py",
  "macros": [
    "fakeram_256x128",
    "kva_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/kva_engine_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
