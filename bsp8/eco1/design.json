{
  "top": "jilin_bsp8",
  "files": [
    "build/bsp8/eco1/src/rtl/bsp_clock_gate.sv",
    "build/bsp8/eco1/src/rtl/bsp_ctx_ram.sv",
    "build/bsp8/eco1/src/rtl/bsp_issue.sv",
    "build/bsp8/eco1/src/rtl/bsp_lane.sv",
    "build/bsp8/eco1/src/rtl/bsp_lane_bits.sv",
    "build/bsp8/eco1/src/rtl/bsp_lane_decoder.sv",
    "build/bsp8/eco1/src/rtl/bsp_lane_queue.sv",
    "build/bsp8/eco1/src/rtl/bsp_lane_results.sv",
    "build/bsp8/eco1/src/rtl/bsp_lane_tables.sv",
    "build/bsp8/eco1/src/rtl/bsp_lane_window.sv",
    "build/bsp8/eco1/src/rtl/bsp_packer.sv",
    "build/bsp8/eco1/src/rtl/bsp_regs.sv",
    "build/bsp8/eco1/src/rtl/bsp_stream_bank.sv",
    "build/bsp8/eco1/src/rtl/bsp_stream_in.sv",
    "build/bsp8/eco1/src/rtl/bsp_stream_ram.sv",
    "build/bsp8/eco1/src/rtl/jilin_bsp.sv"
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
      "build/bsp8/eco1/src/tb/models/ICGx1_ASAP7_75t_L.v",
      "build/bsp8/eco1/src/tb/jilin_bsp_tb.sv"
    ],
    "inc": [],
    "defines": {
      "BSP_LANES": 8,
      "BSP_TOP": "jilin_bsp8",
      "BSP_CASES": "\"build/bsp8/eco1/src/tests/cases8\""
    },
    "data": [
      "build/bsp8/eco1/src/tests/cases8"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=ops +case=ops_h265",
      "+test=ops +case=ops_h266",
      "+test=random +case=random_1 +seed=1 +gaps=30",
      "+test=random +case=random_2 +seed=2 +backpressure=40",
      "+test=ring +case=ring",
      "+test=latency +case=latency",
      "+test=reset_core +seed=4",
      "+test=reset_lite +seed=5",
      "+test=reset_min +seed=3",
      "+test=workload +case=workload",
      "+test=regs +then=bypass_align",
      "+test=four_start +then=stopped"
    ]
  },
  "spec": "doc/eco1.rst",
  "model": "build/bsp8/eco1/src/model/bsp.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "bsp8/config.mk",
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
