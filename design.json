{
  "top": "binner",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/reset_control.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_512x16.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/ingress.sv",
    "rtl/edge_table.sv",
    "rtl/entry_sort.sv",
    "rtl/slope_step.sv",
    "rtl/merge.sv",
    "rtl/clip_lane.sv",
    "rtl/piece_sort.sv",
    "rtl/strip_emitter.sv",
    "rtl/memory_test.sv",
    "rtl/status.sv",
    "rtl/binner.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "binner_tb",
    "files": [
      "tb/binner_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random1 +seed=1",
      "+test=random2 +seed=2",
      "+test=edges +seed=3",
      "+test=banks +seed=4",
      "+test=passes",
      "+test=label",
      "+test=crowded +then=review",
      "+test=overflow +seed=7",
      "+test=reset +seed=8",
      "+test=mbist",
      "+test=random2 +seed=11 +ready_percent=25"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/binner_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/binner_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_row_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
