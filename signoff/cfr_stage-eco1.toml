include = "signoff/cfr_stage.limits.toml"
design = "designs/cfr_stage-eco1.json"

patience = 2

# ECO 1 on release 1.0's routed partition: the patched RTL's synthesis, and the layout that the ECO stage wrote

[files]
synth = "build/release-1.1/build/flow/cfr_stage-eco1/synth.v"
odb = "build/release-1.1/build/flow/cfr_stage-eco1/final/cfr_stage.odb"
gds = "build/release-1.1/build/flow/cfr_stage-eco1/final/cfr_stage.gds"

[frozen]
start = "build/release-1.1/build/flow/cfr_stage/final/cfr_stage.odb"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopVia2", "TopMetal2"]
reason = "a metal-only change: the gates come from the spare groups that release 1.0 placed, so cells, places, pins and the clock tree's cells stay, and only the signal routing layers Metal2 to TopMetal1 and their vias Via1 to TopVia1 are rerouted. Metal1 is not listed because each new Via1 cut brings its landing pad on Metal1; the router draws no Metal1 wire."

# Nothing added, removed, moved or resized

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[mode]]
name = "func"
sdc = ["build/release-1.1/sdc/cfr_stage.sdc"]

[[mode]]
name = "shift"
sdc = ["build/release-1.1/sdc/cfr_stage.sdc"]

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

# The partition has no reset bypass, so scan_mode drives nothing inside it

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the port keeps the partition's scan interface equal to the top's; only the top's reset synchronisers use scan_mode"

# Scan, stitched by the flow after placement

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flip-flop for its scan twin and stitches three clk chains and one ring_clk chain after placement; function mode holds scan_en and scan_mode low"

# Crossings of the ring node between ring_clk and clk

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.req"]
reason = "the ring side's four-phase request, synchronised into clk by u_req_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.ack", "u_ring_node.clk_ready"]
reason = "the clk side's acknowledge and ready, synchronised into ring_clk by u_ack_sync and u_ready_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.slot_word"]
reason = "operation, address and data stay still on the ring side from before the request rises until the acknowledge falls, and the clk side captures them only through the clock gate that the synchronised request opens"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.response_code", "u_ring_node.response_data"]
reason = "status and read data stay still on the clk side from before the acknowledge rises until the request falls, and the ring side loads them only once the synchronised acknowledge is high"

# The bench must catch the loss of ECO 1's gating

[[fault]]
patch = "tests/cases/eco1/drop_gating.patch"
fails = "bench"
