{
  "top": "shale_blc",
  "files": [
    "rtl/bilateral.v",
    "rtl/cfg_sync.v",
    "rtl/clock_gate.v",
    "rtl/downsample.v",
    "rtl/frame_ctl.v",
    "rtl/grid_store.v",
    "rtl/luma.v",
    "rtl/pix_in.v",
    "rtl/pix_out.v",
    "rtl/reset_stages.v",
    "rtl/ring_node.v",
    "rtl/seq_divider.v",
    "rtl/shale_blc.v",
    "rtl/sram_256x32.v",
    "rtl/sram_256x64.v",
    "rtl/sram_64x64_1r1w.v",
    "rtl/sync_2ff.v",
    "rtl/up_cell_gain.v",
    "rtl/up_divide.v",
    "rtl/up_fetch.v",
    "rtl/up_scale.v",
    "rtl/up_sum.v",
    "rtl/up_tap_weight.v",
    "rtl/up_window.v",
    "rtl/upsample.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "shale_blc_tb",
    "files": [
      "model/shale_blc_model.v",
      "tb/shale_blc_tb.sv"
    ],
    "inc": [
      "rtl"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=sink_random",
      "+test=min_panel",
      "+test=config_change",
      "+test=text_extremes",
      "+test=ring",
      "+test=clk_reset",
      "+test=ring_reset",
      "+test=both_resets",
      "+test=malformed",
      "+test=half_load",
      "+test=idle"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/shale_blc_model.v",
  "macros": [
    "fakeram7_256x32",
    "fakeregfile_64x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_gpixels_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
