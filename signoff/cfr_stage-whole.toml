# The current release's partition over the whole workload run, for the power figure beside the window's (--only power)

include = "signoff/cfr_stage.limits.toml"
design = "designs/cfr_stage.json"

patience = 2

[files]
synth = "build/flow/cfr_stage/synth.v"
odb = "build/flow/cfr_stage/final/cfr_stage.odb"
gds = "build/flow/cfr_stage/final/cfr_stage.gds"

[[mode]]
name = "func"
sdc = ["sdc/cfr_stage.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
