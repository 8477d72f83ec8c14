{
  "top": "scp_top",
  "files": [
    "rtl/kit/sky130/*.v",
    "rtl/lane/*.v",
    "rtl/top/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "ring_clk",
      "period_ns": 40,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "scp_tb",
    "files": [
      "model/*.sv",
      "tb/*.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=history_window",
      "+test=turn_timing",
      "+test=fractional_turn",
      "+test=ring_reset",
      "+test=core_reset",
      "+test=trim_range",
      "+test=delay_range",
      "+test=table_swap",
      "+test=registers",
      "+test=resets_together",
      "+test=saturation"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/scp_model.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "scp_lane"
  ],
  "platform": "sky130hd",
  "flow": null,
  "goal": {
    "figure": "period_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
