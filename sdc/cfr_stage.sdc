# Stage partition constraints

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
# The flow times a third mode, flow: func with the test pins left free, so that repair sees the shift paths too
if {$mode ni {func shift flow}} { error "cfr_stage.sdc: unknown mode $mode" }

# Stop on a query that matches nothing, which would otherwise widen an exception to every path
proc must_match {what objects} {
  if {![llength $objects]} { error "cfr_stage.sdc: no $what found" }
  return $objects
}

# Clocks
if {$mode ne "shift"} {
  create_clock -name clk -period 8.138 [get_ports clk]
  create_clock -name ring_clk -period 20.0 [get_ports ring_clk]
} else {
  create_clock -name clk -period 40.0 [get_ports clk]
  create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
}
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold the test pins at the mode's values: low in func, high in shift
if {$mode ne "flow"} {
  set test_level [expr {$mode eq "func" ? 0 : 1}]
  set_case_analysis $test_level [get_ports {scan_en scan_mode}]
}

# In the flow's mode the test pins are static, as each holds its value through a mode in silicon. Timing them free
# would only add hold buffers to the scan enable's fanout and chase paths into ring_clk that no mode has.
if {$mode eq "flow"} {
  set_false_path -from [get_ports {scan_en scan_mode}]
}

# Drivers and loads. The abstract views are written without drivers, which write_timing_model counts into every arc.
if {![info exists ::abstract_view]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.015 [all_outputs]

source /opt/signoff/sdc.tcl
set at_clk [at_mean_arrival clk]
set at_ring [at_mean_arrival ring_clk]

# Ports by clock, with scan chain 3 on ring_clk
set clk_inputs [get_ports {smp_in_* obs_in* rst_n scan_en scan_mode scan_in[0] scan_in[1] scan_in[2]}]
set clk_outputs [get_ports {smp_out_* obs_out* evt_* scan_out[0] scan_out[1] scan_out[2]}]
set ring_inputs [get_ports {ring_in_* ring_rst_n scan_in[3]}]
set ring_outputs [get_ports {ring_out_* scan_out[3]}]
set_input_delay {*}$at_clk -min 0.0 $clk_inputs
set_output_delay {*}$at_clk -min 0.0 $clk_outputs
set_input_delay {*}$at_ring -min 0.0 $ring_inputs
set_output_delay {*}$at_ring -min 0.0 $ring_outputs

# Shift budgets: tester timing on every port
if {$mode eq "shift"} {
  set_input_delay {*}$at_clk -max 12.0 $clk_inputs
  set_output_delay {*}$at_clk -max 12.0 $clk_outputs
  set_input_delay {*}$at_ring -max 12.0 $ring_inputs
  set_output_delay {*}$at_ring -max 12.0 $ring_outputs
}

# Func budgets: sample interface to the hop stations
if {$mode ne "shift"} {
  set_input_delay {*}$at_clk -max 4.0 [get_ports smp_in_*]
  set_output_delay {*}$at_clk -max 4.0 [get_ports smp_out_*]
}

# Func budgets: observation bus feedthrough
if {$mode ne "shift"} {
  set_input_delay {*}$at_clk -max 5.0 [get_ports obs_in*]
  set_output_delay {*}$at_clk -max 5.0 [get_ports obs_out*]
}

# Func budgets: events and reset on clk
if {$mode ne "shift"} {
  set_output_delay {*}$at_clk -max 4.0 [get_ports evt_*]
  set_input_delay {*}$at_clk -max 3.0 [get_ports rst_n]
}

# Func budgets: test ports on clk, which face the top's own test pins (4.4 ns) through the top's port buffers and
# hold delay cells, with the partition's registers clocked up to 0.4 ns before the top's
if {$mode ne "shift"} {
  set_output_delay {*}$at_clk -max 5.5 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
  set_input_delay {*}$at_clk -max 5.5 [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2]}]
}

# Func budgets: register ring, node to node. Stage 3's ring outputs drive the top's ring pins (10.0 ns) across the
# east zone, so the outputs' budget exceeds the inputs'.
if {$mode ne "shift"} {
  set_input_delay {*}$at_ring -max 10.0 [get_ports {ring_in_* scan_in[3]}]
  set_output_delay {*}$at_ring -max 11.0 [get_ports ring_out_*]
  set_output_delay {*}$at_ring -max 10.0 [get_ports {scan_out[3]}]
  set_input_delay {*}$at_ring -max 8.0 [get_ports ring_rst_n]
}

# Crossings between clk and ring_clk
set sync_first_stages [must_match "synchroniser first stage" [get_pins {*sync.meta*/D}]]
set ring_held [must_match "ring-side held field" [get_cells {*.slot_word*}]]
set clk_held [must_match "clk-side held answer" [get_cells {*.response_code* *.response_data*}]]

# Bound the request, acknowledge and ready signals into their synchronisers to one clk period, so that each
# settles within the synchroniser's first cycle. The clocks are asynchronous, so a hold check means nothing.
set_max_delay -ignore_clock_latency 8.138 -to $sync_first_stages
set_false_path -hold -to $sync_first_stages

# The ring side holds operation, address and data still from before it raises the request until the acknowledge
# falls, and the clk side samples them only after the synchronised request. One clk period bounds their skew to the
# request, which the synchroniser delays by at least one clk period more.
set_max_delay -ignore_clock_latency 8.138 -from $ring_held -to [get_clocks clk]
set_false_path -hold -from $ring_held -to [get_clocks clk]

# The clk side holds status and read data still from the edge after it raises the acknowledge until the request
# falls (at that edge a code given as rst_n fell turns to refused), and the ring side samples them only after the
# synchronised acknowledge: the same bound in the other direction.
set_max_delay -ignore_clock_latency 8.138 -from $clk_held -to [get_clocks ring_clk]
set_false_path -hold -from $clk_held -to [get_clocks ring_clk]
