{
  "top": "jilin_bsp",
  "files": [
    "build/eco/eco2/src/rtl/bsp_clock_gate.sv",
    "build/eco/eco2/src/rtl/bsp_ctx_ram.sv",
    "build/eco/eco2/src/rtl/bsp_issue.sv",
    "build/eco/eco2/src/rtl/bsp_lane.sv",
    "build/eco/eco2/src/rtl/bsp_lane_bits.sv",
    "build/eco/eco2/src/rtl/bsp_lane_decoder.sv",
    "build/eco/eco2/src/rtl/bsp_lane_queue.sv",
    "build/eco/eco2/src/rtl/bsp_lane_results.sv",
    "build/eco/eco2/src/rtl/bsp_lane_tables.sv",
    "build/eco/eco2/src/rtl/bsp_lane_window.sv",
    "build/eco/eco2/src/rtl/bsp_packer.sv",
    "build/eco/eco2/src/rtl/bsp_regs.sv",
    "build/eco/eco2/src/rtl/bsp_stream_bank.sv",
    "build/eco/eco2/src/rtl/bsp_stream_in.sv",
    "build/eco/eco2/src/rtl/bsp_stream_ram.sv",
    "build/eco/eco2/src/rtl/jilin_bsp.sv"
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
      "build/eco/eco2/src/tb/models/ICGx1_ASAP7_75t_L.v",
      "build/eco/eco2/src/tb/jilin_bsp_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/eco2/src/tests/cases"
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
      "+test=regs +then=stopped",
      "+test=write_priority +cases=build/eco/eco2/src/tests/cases"
    ]
  },
  "spec": "doc/eco2.rst",
  "model": "build/eco/eco2/src/model/bsp.py",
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
