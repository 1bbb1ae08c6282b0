{
  "top": "cfr_top",
  "files": [
    "build/release-1.1/build/eco1/rtl/cfr_sync.sv",
    "build/release-1.1/build/eco1/rtl/cfr_clock_gate.sv",
    "build/release-1.1/build/eco1/rtl/cfr_mult.sv",
    "build/release-1.1/build/eco1/rtl/cfr_rsqrt.sv",
    "build/release-1.1/build/eco1/rtl/cfr_sram_sp512x32.sv",
    "build/release-1.1/build/eco1/rtl/cfr_sram_dp512x32.sv",
    "build/release-1.1/build/eco1/rtl/cfr_ring_node.sv",
    "build/release-1.1/build/eco1/rtl/cfr_stage_regs.sv",
    "build/release-1.1/build/eco1/rtl/cfr_peak_detect.sv",
    "build/release-1.1/build/eco1/rtl/cfr_error_form.sv",
    "build/release-1.1/build/eco1/rtl/cfr_alloc_arbiter.sv",
    "build/release-1.1/build/eco1/rtl/cfr_allocator.sv",
    "build/release-1.1/build/eco1/rtl/cfr_delay_line.sv",
    "build/release-1.1/build/eco1/rtl/cfr_canceller.sv",
    "build/release-1.1/build/eco1/rtl/cfr_obs_station.sv",
    "build/release-1.1/build/eco1/rtl/cfr_stage.sv",
    "build/release-1.1/build/eco1/rtl/cfr_reset_sync.sv",
    "build/release-1.1/build/eco1/rtl/cfr_input_gain.sv",
    "build/release-1.1/build/eco1/rtl/cfr_hop_station.sv",
    "build/release-1.1/build/eco1/rtl/cfr_clipper.sv",
    "build/release-1.1/build/eco1/rtl/cfr_top_regs.sv",
    "build/release-1.1/build/eco1/rtl/cfr_counters.sv",
    "build/release-1.1/build/eco1/rtl/cfr_top.sv"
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
    "files": [
      "build/release-1.1/build/eco1/tb/cfr_top_tb.sv"
    ],
    "inc": [
      "build/release-1.1/build/eco1/tb"
    ],
    "data": [
      "build/release-1.1/build/eco1/tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/release-1.1/build/eco1/tests/cases",
      "+test=thresholds +cases=build/release-1.1/build/eco1/tests/cases",
      "+test=c51 +cases=build/release-1.1/build/eco1/tests/cases",
      "+test=c255 +cases=build/release-1.1/build/eco1/tests/cases",
      "+test=gain_clip,octaves +cases=build/release-1.1/build/eco1/tests/cases",
      "+test=saturation +cases=build/release-1.1/build/eco1/tests/cases",
      "+test=regrant,zero_16650,zero_11500,same_threshold +cases=build/release-1.1/build/eco1/tests/cases",
      "+test=regs +cases=build/release-1.1/build/eco1/tests/cases",
      "+test=posted +cases=build/release-1.1/build/eco1/tests/cases",
      "+test=reset_clk +cases=build/release-1.1/build/eco1/tests/cases",
      "+test=reset_ring +cases=build/release-1.1/build/eco1/tests/cases",
      "+test=reset_both +cases=build/release-1.1/build/eco1/tests/cases"
    ]
  },
  "spec": "build/release-1.1/build/eco1/doc/spec.rst",
  "model": null,
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "cfr_stage"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "build/release-1.1/flow/cfr_top/config.mk",
    "sdc": [
      "build/release-1.1/sdc/cfr_top.sdc"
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
