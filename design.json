{
  "top": "jilin_bsp",
  "files": [
    "rtl/bsp_clock_gate.sv",
    "rtl/bsp_ctx_ram.sv",
    "rtl/bsp_issue.sv",
    "rtl/bsp_lane.sv",
    "rtl/bsp_lane_bits.sv",
    "rtl/bsp_lane_decoder.sv",
    "rtl/bsp_lane_queue.sv",
    "rtl/bsp_lane_results.sv",
    "rtl/bsp_lane_tables.sv",
    "rtl/bsp_lane_window.sv",
    "rtl/bsp_packer.sv",
    "rtl/bsp_regs.sv",
    "rtl/bsp_stream_bank.sv",
    "rtl/bsp_stream_in.sv",
    "rtl/bsp_stream_ram.sv",
    "rtl/jilin_bsp.sv"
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
      "tb/models/ICGx1_ASAP7_75t_L.v",
      "tb/jilin_bsp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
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
      "+test=stopped +case=stopped",
      "+test=reset_core +seed=4",
      "+test=reset_lite +seed=5",
      "+test=reset_min +seed=3",
      "+test=workload +case=workload",
      "+test=regs"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bsp.py",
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
