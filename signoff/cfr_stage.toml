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
output_ns = [0.0, 11.0]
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
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]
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
reason = "status and read data stay still on the clk side from the clk edge after the acknowledge rises until the request falls (at that edge a code given as rst_n fell turns to refused), and the ring side loads them only once the acknowledge has passed its two-register synchroniser in ring_clk"

# The bench must catch the loss of the zero-error gating of the peak flag

[[fault]]
patch = "tests/cases/faults/drop_gating.patch"
fails = "bench"

# A threshold lowered while the stage is disabled, with the enable served as early as the register block allows and
# one sample between the old and the new T at each t0 from w - 8 to w + 4 around the load in cycle w

[[extra_bench]]
top = "lowered_t_tb"
files = ["rtl/cfr_reset_sync.sv", "rtl/cfr_input_gain.sv", "rtl/cfr_hop_station.sv", "rtl/cfr_clipper.sv", "rtl/cfr_top_regs.sv", "rtl/cfr_counters.sv", "rtl/cfr_top.sv", "tests/benches/lowered_t_tb.sv"]
plusargs = ["+test=lowered_t"]

# A THRESH applied just before the enable: every granted peak judged and cancelled with one threshold

[[extra_bench]]
top = "thresh_apply_stage_tb"
files = ["tests/benches/thresh_apply_stage_tb.sv"]
inc = ["tests/benches"]
plusargs = ["+test=thresh_apply"]

# The revision's own checks must catch a fault in the gating: the proof a window cut short by a cycle, the
# side-by-side run an allocator's product register that no longer returns to zero

[[fault]]
patch = "tests/cases/proof/window_short.patch"
command = "scripts/formal/prove.sh stage_gating"
says = "counterexample to: flagged_slot_loaded"

[[fault]]
patch = "tests/cases/faults/product_hold.patch"
command = "python3 scripts/sidebyside/run.py --release-root build/release-2.0 --mode short --build build/sidebyside/fault"
says = "SIDEBYSIDE FAIL"

# The exhaustive check's sampled run must catch a Booth digit whose negation drops its +1

[[fault]]
patch = "tests/cases/faults/booth_correction.patch"
command = "python3 scripts/arith/check.py --mode sampled --build build/arith/fault"
says = "product mismatch"

# Power in the workload window, where samples flow

[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# Release 3.0's targets: size from sign-off's size check, the outline, and power in the workload window (release
# 2.0's 40.24 mW plus 2%)

[[goal]]
figure = "logic_cells"
max = 29000

[[goal]]
figure = "die_area_um2"
max = 1550000

[[goal]]
figure = "power_mw"
max = 41.0
