{
  "top": "fle_top",
  "files": [
    "rtl/fle_pkg.sv",
    "rtl/fle_top_pkg.sv",
    "rtl/fle_sync.sv",
    "rtl/fle_reset_sync.sv",
    "rtl/fle_reset_bridge.sv",
    "rtl/fle_fifo_async.sv",
    "rtl/fle_cfg_decoder.sv",
    "rtl/fle_cfg_output.sv",
    "rtl/fle_hash.sv",
    "rtl/fle_engine.sv",
    "rtl/fle_sram_2048x39.sv",
    "rtl/fle_locator.sv",
    "rtl/fle_clock_gate.sv",
    "rtl/fle_sram_256x128.sv",
    "rtl/fle_slice_march.sv",
    "rtl/fle_slice_agent.sv",
    "rtl/fle_slice_lane.sv",
    "rtl/fle_slice.sv",
    "rtl/fle_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "cfg_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fle_tb",
    "files": [
      "model/fle_model_pkg.sv",
      "tb/fle_tb.sv"
    ],
    "inc": [
      "tests/cases"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=smoke",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=workload",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=reset_both",
      "+test=bist +table_fault=2a:ffffffff:5a5a5a5a:37 +locator_fault=155:7ff0000000:0:5",
      "+test=malformed",
      "+test=collision",
      "+test=worst_insert",
      "+test=seed_clear"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fle_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_2048x39",
    "fle_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/fle_top.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
