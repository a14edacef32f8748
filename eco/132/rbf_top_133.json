{
  "top": "rbf_top",
  "files": [
    "build/eco132/src/rtl/rbf_pkg.sv",
    "build/eco132/src/rtl/frame_counter.sv",
    "build/eco132/src/rtl/sync_bit.sv",
    "build/eco132/src/rtl/reset_sync.sv",
    "build/eco132/src/rtl/clock_gate.sv",
    "build/eco132/src/rtl/ring_ram.sv",
    "build/eco132/src/rtl/ring_write.sv",
    "build/eco132/src/rtl/ring_read.sv",
    "build/eco132/src/rtl/slot_step.sv",
    "build/eco132/src/rtl/fraction_powers.sv",
    "build/eco132/src/rtl/slot_window.sv",
    "build/eco132/src/rtl/farrow.sv",
    "build/eco132/src/rtl/lane_run.sv",
    "build/eco132/src/rtl/rbf_lane.sv",
    "build/eco132/src/rtl/rbf_lanes.sv",
    "build/eco132/src/rtl/table_ram.sv",
    "build/eco132/src/rtl/slope_datapath.sv",
    "build/eco132/src/rtl/refocus_gen.sv",
    "build/eco132/src/rtl/reg_side.sv",
    "build/eco132/src/rtl/revision_bit.sv",
    "build/eco132/src/rtl/reg_core.sv",
    "build/eco132/src/rtl/south_io.sv",
    "build/eco132/src/rtl/rbf_top.sv"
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
  "model": "build/eco132/src/model/rbf_model.py",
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
      "build/eco132/src/tb/rbf_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco132/src/tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload +cases=build/eco132/src/tests/cases",
      "+test=limits +cases=build/eco132/src/tests/cases",
      "+test=lines +cases=build/eco132/src/tests/cases",
      "+test=lanes +cases=build/eco132/src/tests/cases",
      "+test=frames +cases=build/eco132/src/tests/cases",
      "+test=realign +cases=build/eco132/src/tests/cases",
      "+test=restart +cases=build/eco132/src/tests/cases",
      "+test=resets +cases=build/eco132/src/tests/cases",
      "+test=regport +cases=build/eco132/src/tests/cases",
      "+test=random +cases=build/eco132/src/tests/cases",
      "+test=repeat +cases=build/eco132/src/tests/cases",
      "+test=linecount +cases=build/eco132/src/tests/cases"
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
