{
  "top": "cfr_top",
  "files": [
    "rtl/cfr_sync.sv",
    "rtl/cfr_clock_gate.sv",
    "rtl/cfr_mult.sv",
    "rtl/cfr_square.sv",
    "rtl/cfr_rsqrt.sv",
    "rtl/cfr_sram_sp512x32.sv",
    "rtl/cfr_sram_dp512x32.sv",
    "rtl/cfr_ring_node.sv",
    "rtl/cfr_stage_regs.sv",
    "rtl/cfr_peak_detect.sv",
    "rtl/cfr_error_form.sv",
    "rtl/cfr_alloc_arbiter.sv",
    "rtl/cfr_allocator.sv",
    "rtl/cfr_delay_line.sv",
    "rtl/cfr_canceller.sv",
    "rtl/cfr_obs_station.sv",
    "rtl/cfr_stage.sv",
    "rtl/cfr_reset_sync.sv",
    "rtl/cfr_input_gain.sv",
    "rtl/cfr_hop_station.sv",
    "rtl/cfr_clipper.sv",
    "rtl/cfr_top_regs.sv",
    "rtl/cfr_counters.sv",
    "rtl/cfr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "ring_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "cfr_top_tb",
    "files": ["tb/cfr_top_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=thresholds",
      "+test=c51",
      "+test=c255",
      "+test=gain_clip,octaves",
      "+test=saturation",
      "+test=regrant,zero_16650,zero_11500,same_threshold",
      "+test=regs",
      "+test=posted",
      "+test=reset_clk",
      "+test=reset_ring",
      "+test=reset_both"
    ]
  },
  "spec": "doc/spec.rst",
  "model": null,
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "cfr_stage"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/cfr_top/config.mk",
    "sdc": [
      "sdc/cfr_top.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
