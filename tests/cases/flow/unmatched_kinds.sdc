# Bad constraints: the partition's own, plus one exception or load for each kind of name lookup, each naming
# something that does not exist

source sdc/cfr_stage.sdc
set_false_path -hold -through [get_pins {u_obs.obs_held*/D}]
set_multicycle_path -setup 2 -through u_ring_node.u_req_sync.meta_late/Q
set_false_path -from [get_cells {u_obs.obs_shadow*}]
set_load 0.020 [get_nets {obs_bus_tap*}]
set_max_delay 4.0 -from [get_clocks ring_clock] -to [get_clocks clk]
set_input_delay -clock clk -max 4.0 smp_in_valid_q
