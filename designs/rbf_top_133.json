{
  "top": "rbf_top",
  "files": [
    "rtl/rbf_pkg.sv",
    "rtl/frame_counter.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/ring_ram.sv",
    "rtl/ring_write.sv",
    "rtl/ring_read.sv",
    "rtl/slot_step.sv",
    "rtl/fraction_powers.sv",
    "rtl/slot_window.sv",
    "rtl/farrow.sv",
    "rtl/lane_run.sv",
    "rtl/rbf_lane.sv",
    "rtl/rbf_lanes.sv",
    "rtl/table_ram.sv",
    "rtl/slope_datapath.sv",
    "rtl/refocus_gen.sv",
    "rtl/reg_side.sv",
    "rtl/revision_bit.sv",
    "rtl/reg_core.sv",
    "rtl/south_io.sv",
    "rtl/rbf_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "clk_reg",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "spec": "doc/plan.rst",
  "model": "model/rbf_model.py",
  "platform": "ihp-sg13g2",
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "bench": {
    "top": "rbf_tb",
    "files": [
      "tb/rbf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=limits",
      "+test=lines",
      "+test=lanes",
      "+test=frames",
      "+test=realign",
      "+test=restart",
      "+test=resets",
      "+test=regport",
      "+test=random",
      "+test=repeat",
      "+test=linecount"
    ]
  },
  "macros": [
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "rbf_lanes"
  ],
  "flow": {
    "config": "flow/rbf_top.tcl",
    "sdc": [
      "constraints/rbf_top_133.func.sdc"
    ]
  }
}
