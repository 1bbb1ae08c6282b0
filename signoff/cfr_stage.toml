include = "signoff/cfr_stage.limits.toml"
design = "designs/cfr_stage.json"

[files]
synth = "build/flow/cfr_stage/synth.v"
odb = "build/flow/cfr_stage/9_detail_place.odb"

[[mode]]
name = "func"
sdc = ["sdc/cfr_stage.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/cfr_stage.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Partition port budgets, one set for all four placements

[[timing.port]]
name = "smp_in_*"
modes = ["func"]
input_ns = [0.0, 4.0]
against = "mean"

[[timing.port]]
name = "smp_out_*"
modes = ["func"]
output_ns = [0.0, 4.0]
against = "mean"

[[timing.port]]
name = "obs_in*"
modes = ["func"]
input_ns = [0.0, 5.0]
against = "mean"

[[timing.port]]
name = "obs_out*"
modes = ["func"]
output_ns = [0.0, 5.0]
against = "mean"

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 10.0]
against = "mean"

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 10.0]
against = "mean"

[[timing.port]]
name = "evt_*"
modes = ["func"]
output_ns = [0.0, 4.0]
against = "mean"

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 3.0]
against = "mean"

[[timing.port]]
name = "ring_rst_n"
modes = ["func"]
input_ns = [0.0, 8.0]
against = "mean"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
against = "mean"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]
against = "mean"

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 15
