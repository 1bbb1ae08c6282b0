include = "signoff/cfr_top.limits.toml"
design = "designs/cfr_top.json"

[files]
synth = "build/flow/cfr_top/synth.v"
odb = "build/flow/cfr_top/9_detail_place.odb"

[[mode]]
name = "func"
sdc = ["sdc/cfr_top.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/cfr_top.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "cfr_stage"
lef = "build/flow/cfr_stage/abstract/cfr_stage.lef"
lib = { slow = "build/flow/cfr_stage/abstract/cfr_stage_slow.lib", fast = "build/flow/cfr_stage/abstract/cfr_stage_fast.lib", typical = "build/flow/cfr_stage/abstract/cfr_stage_typ.lib" }
