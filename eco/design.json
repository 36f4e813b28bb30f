{
  "top": "dmm_top",
  "files": [
    "build/eco/src/rtl/dmm_clock_gate.v",
    "build/eco/src/rtl/dmm_queue_bank.v",
    "build/eco/src/rtl/dmm_ray_table.v",
    "build/eco/src/rtl/dmm_mul24.v",
    "build/eco/src/rtl/dmm_project_align.v",
    "build/eco/src/rtl/dmm_project_normalize.v",
    "build/eco/src/rtl/dmm_ingest.v",
    "build/eco/src/rtl/dmm_project.v",
    "build/eco/src/rtl/dmm_ray_stage.v",
    "build/eco/src/rtl/dmm_sequencer.v",
    "build/eco/src/rtl/dmm_lane.v",
    "build/eco/src/rtl/dmm_compact.v",
    "build/eco/src/rtl/dmm_resp.v",
    "build/eco/src/rtl/dmm_regs.v",
    "build/eco/src/rtl/dmm_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "axi_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "dmm_tb",
    "files": [
      "build/eco/src/tb/dmm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=narrow",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=registers",
      "+test=far",
      "+test=vertical",
      "+test=invalid",
      "+test=thick",
      "+test=stalls",
      "+test=edges"
    ],
    "defines": [
      "DMM_ASSERTIONS"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dmm_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/dmm_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_parents_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
