{
  "top": "scp_lane",
  "files": [
    "rtl/kit/sky130/*.v",
    "rtl/lane/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "scp_tb",
    "files": [
      "rtl/top/*.v",
      "model/*.sv",
      "tb/*.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_lane0",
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
    "sky130_sram_1kbyte_1rw1r_32x256_8"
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
