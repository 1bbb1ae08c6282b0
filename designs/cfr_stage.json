{
  "top": "cfr_stage",
  "files": [
    "rtl/cfr_sync.sv",
    "rtl/cfr_clock_gate.sv",
    "rtl/cfr_mult.sv",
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
    "rtl/cfr_stage.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.138, "target_ns": 8.138},
    {"port": "ring_clk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": true}],
  "bench": null,
  "spec": "doc/spec.rst",
  "model": null,
  "macros": ["RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/cfr_stage/config.mk", "sdc": ["sdc/cfr_stage.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
