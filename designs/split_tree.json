{
  "top": "split_tree",
  "files": [
    "rtl/nzega_pkg.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/lib/sram_64x256.sv",
    "rtl/tree_rotate_round.sv",
    "rtl/tree_history_update.sv",
    "rtl/tree_tap_mask.sv",
    "rtl/tree_branch_counter.sv",
    "rtl/tree_halfband.sv",
    "rtl/tree_emit.sv",
    "rtl/tree_stage_first.sv",
    "rtl/tree_stage_flop.sv",
    "rtl/tree_stage_sram.sv",
    "rtl/tree_schedule.sv",
    "rtl/tree_select.sv",
    "rtl/tree_merge.sv",
    "rtl/split_tree.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "dsp_clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "split_tree_tb",
    "files": [
      "tb/split_tree_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/split_tree"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=worst_a",
      "+test=worst_b",
      "+test=backpressure",
      "+test=slip",
      "+test=missed",
      "+test=reset",
      "+test=cfg",
      "+test=full_stages"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tree_model.py",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/split_tree/settings.tcl",
    "sdc": [
      "constraints/split_tree/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Comparison of Wideband Channelisation Architectures"
    ]
  }
}