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
gds = "build/flow/cfr_stage/final/cfr_stage.gds"
lib = { slow = "build/flow/cfr_stage/abstract/cfr_stage_slow.lib", fast = "build/flow/cfr_stage/abstract/cfr_stage_fast.lib", typical = "build/flow/cfr_stage/abstract/cfr_stage_typ.lib" }

# Scan: the partitions' chains on their own ports, and the top's two, stitched by the flow after placement

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flip-flop of the top for its scan twin and stitches one clk chain and one ring_clk chain after placement; function mode holds scan_en and scan_mode low"

# Crossings of ring node 0 between ring_clk and clk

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
reason = "status and read data stay still on the clk side from the clk edge after the acknowledge rises until the request falls (at that edge a code given as rst_n fell turns to refused), and the ring side loads them only once the acknowledge has passed its two-register synchroniser in ring_clk"

# Resets: each pin clears its synchroniser and retiming registers at once and is released through cfr_sync

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, released through each cfr_reset_sync's two-flop synchroniser"

# In shift mode scan_mode hands each reset pin straight to every destination, bypassing the synchronisers

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "the tester holds both reset pins still while it shifts, so the bypass carries no edge between clocks"

# The bench must catch the loss of the zero-error gating of the peak flag

[[fault]]
patch = "tests/cases/faults/drop_gating.patch"
fails = "bench"

# A threshold lowered while the stage is disabled, with the enable served as early as the register block allows and
# one sample between the old and the new T at each t0 from w - 8 to w + 4 around the load in cycle w

[[extra_bench]]
top = "lowered_t_tb"
files = ["tests/benches/lowered_t_tb.sv"]
plusargs = ["+test=lowered_t"]

# A THRESH applied just before the enable: every granted peak judged and cancelled with one threshold

[[extra_bench]]
top = "thresh_apply_top_tb"
files = ["tests/benches/thresh_apply_top_tb.sv"]
inc = ["tests/benches"]
plusargs = ["+test=thresh_apply"]

# Power in the workload window, where samples flow

[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# Release 3.0's targets: size, outline, and power in the workload window (release 2.0's 181.15 mW and 20.18 mW of
# the top's own logic, plus 2%)

[[goal]]
figure = "logic_cells"
max = 18500

[[goal]]
figure = "die_area_um2"
max = 7950000

[[goal]]
figure = "power_mw"
max = 185.0

[[goal]]
figure = "own_power_mw"
value = "power_mw - macro_power_mw"
max = 20.6
