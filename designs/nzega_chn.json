{
  "top": "nzega_chn",
  "files": [
    "rtl/nzega_pkg.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/lib/sync_2ff.sv",
    "rtl/lib/reset_sync.sv",
    "rtl/lib/tie_field.sv",
    "rtl/lib/sram_64x256.sv",
    "rtl/lib/sram_64x28.sv",
    "rtl/lib/sram_256x32.sv",
    "rtl/lib/regfile_32x46.sv",
    "rtl/lib/regfile_64x64.sv",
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
    "rtl/split_tree.sv",
    "rtl/chn_link_fifo.sv",
    "rtl/chn_arbiter.sv",
    "rtl/chn_nco.sv",
    "rtl/chn_mixer.sv",
    "rtl/chn_output.sv",
    "rtl/chn_counters.sv",
    "rtl/chn_crossing.sv",
    "rtl/chn_ahb.sv",
    "rtl/nzega_chn.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "dsp_clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "dsp_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "nzega_chn_tb",
    "files": [
      "tb/nzega_chn_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/nzega_chn"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=retune",
      "+test=backpressure",
      "+test=dsp_reset",
      "+test=hclk_reset",
      "+test=freq_collide",
      "+test=table_select",
      "+test=select_edges"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/top_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_32x46",
    "fakeram7_64x28",
    "fakeregfile_64x64",
    "fakeram7_256x32",
    "split_tree"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/nzega_chn/settings.tcl",
    "sdc": [
      "constraints/nzega_chn/func.sdc"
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