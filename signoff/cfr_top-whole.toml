# The current release's top over the whole workload run, for the power figure beside the window's (--only power). Sign-off
# counts each partition with its own run's power, so make power-whole writes a configuration that includes this one
# and sets the partition's power from the partition's whole run.

include = "signoff/cfr_top.limits.toml"
design = "designs/cfr_top.json"

patience = 2

[files]
synth = "build/flow/cfr_top/synth.v"
odb = "build/flow/cfr_top/final/cfr_top.odb"
gds = "build/flow/cfr_top/final/cfr_top.gds"

[[mode]]
name = "func"
sdc = ["sdc/cfr_top.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "cfr_stage"
lef = "build/flow/cfr_stage/abstract/cfr_stage.lef"
gds = "build/flow/cfr_stage/final/cfr_stage.gds"
lib = { slow = "build/flow/cfr_stage/abstract/cfr_stage_slow.lib", fast = "build/flow/cfr_stage/abstract/cfr_stage_fast.lib", typical = "build/flow/cfr_stage/abstract/cfr_stage_typ.lib" }
