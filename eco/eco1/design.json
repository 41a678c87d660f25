{
  "top": "jilin_bsp",
  "files": [
    "build/eco/eco1/src/rtl/bsp_clock_gate.sv",
    "build/eco/eco1/src/rtl/bsp_ctx_ram.sv",
    "build/eco/eco1/src/rtl/bsp_issue.sv",
    "build/eco/eco1/src/rtl/bsp_lane.sv",
    "build/eco/eco1/src/rtl/bsp_lane_bits.sv",
    "build/eco/eco1/src/rtl/bsp_lane_decoder.sv",
    "build/eco/eco1/src/rtl/bsp_lane_queue.sv",
    "build/eco/eco1/src/rtl/bsp_lane_results.sv",
    "build/eco/eco1/src/rtl/bsp_lane_tables.sv",
    "build/eco/eco1/src/rtl/bsp_lane_window.sv",
    "build/eco/eco1/src/rtl/bsp_packer.sv",
    "build/eco/eco1/src/rtl/bsp_regs.sv",
    "build/eco/eco1/src/rtl/bsp_stream_bank.sv",
    "build/eco/eco1/src/rtl/bsp_stream_in.sv",
    "build/eco/eco1/src/rtl/bsp_stream_ram.sv",
    "build/eco/eco1/src/rtl/jilin_bsp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "lite_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "jilin_bsp_tb",
    "files": [
      "build/eco/eco1/src/tb/models/ICGx1_ASAP7_75t_L.v",
      "build/eco/eco1/src/tb/jilin_bsp_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/eco1/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=ops +case=ops_h265 +cases=build/eco/eco1/src/tests/cases/",
      "+test=ops +case=ops_h266 +cases=build/eco/eco1/src/tests/cases/",
      "+test=random +case=random_1 +seed=1 +gaps=30 +cases=build/eco/eco1/src/tests/cases/",
      "+test=random +case=random_2 +seed=2 +backpressure=40 +cases=build/eco/eco1/src/tests/cases/",
      "+test=ring +case=ring +cases=build/eco/eco1/src/tests/cases/",
      "+test=latency +case=latency +cases=build/eco/eco1/src/tests/cases/",
      "+test=reset_core +seed=4 +cases=build/eco/eco1/src/tests/cases/",
      "+test=reset_lite +seed=5 +cases=build/eco/eco1/src/tests/cases/",
      "+test=reset_min +seed=3 +cases=build/eco/eco1/src/tests/cases/",
      "+test=workload +case=workload +cases=build/eco/eco1/src/tests/cases/",
      "+test=regs +then=stopped +cases=build/eco/eco1/src/tests/cases/",
      "+test=bypass_align +cases=build/eco/eco1/src/tests/cases/"
    ]
  },
  "spec": "doc/eco1.rst",
  "model": "build/eco/eco1/src/model/bsp.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ctx_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
