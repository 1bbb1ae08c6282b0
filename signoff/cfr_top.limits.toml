kind = "block"
kit = "ihp-sg13g2"
cells = 26000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.138
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = "smp_in_*"
modes = ["func"]
input_ns = [0.0, 3.3]
against = "mean"

[[timing.port]]
name = "smp_out_*"
modes = ["func"]
output_ns = [0.0, 3.7]
against = "mean"

[[timing.port]]
name = "obs_in*"
modes = ["func"]
input_ns = [0.0, 4.4]
against = "mean"

[[timing.port]]
name = "obs_out*"
modes = ["func"]
output_ns = [0.0, 4.4]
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
name = "*"
modes = ["func"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.4]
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

[[goal]]
figure = "bench_samples_per_kcycle"
min = 1000

[[goal]]
figure = "bench_max_chain_latency_cycles"
max = 1150

[[goal]]
figure = "chain_latency_spread"
value = "bench_max_chain_latency_cycles - bench_min_chain_latency_cycles"
max = 0

[[goal]]
figure = "bench_min_obs_latency_cycles"
min = 4

[[goal]]
figure = "bench_max_obs_latency_cycles"
max = 4

[[goal]]
figure = "die_area_um2"
max = 8600000
