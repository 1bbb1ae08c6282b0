# Top settings

# Floorplan. The outline and zone widths in um are derived from the partition's outline and the synthesized area of
# the frozen RTL, and stated here so that a change of either stops the flow instead of moving the outline.
set die_box {0 0 7577.28 1005.48}
set core_box {10.08 11.34 7567.20 994.14}
set west_zone_width 291.84
set east_zone_width 508.32
set stage_count 4
set channel_width 39.84
set macro_halo 4.0
set south_strip 80.0
set zone_utilization 0.38
set min_zone_width 120.0
set die_margin_x 10.08
set die_margin_y 11.34

# Units that each zone holds, by instance name
set zones {
  west {u_input_gain u_counters u_ring_node u_top_regs u_hop0}
  east {u_clipper u_hop4}
}

# The event stations stand in the south strip under their partitions, outside the zones
set zone_exceptions {u_counters.peak_station* u_counters.overflow_station*}
set stage_orientation R0

# Routing layers: signals below TopMetal1, which carries power with TopMetal2
set min_routing_layer Metal2
set max_routing_layer Metal5
set supply_pin_layer TopMetal2

# Port buffers sized up from buffer_ports' own choice. Each observation input buffer drives the east zone's width of
# wire to stage 3's pins, which a sg13g2_buf_1 left 0.37 ns past the partition's budget.
set port_buffer_masters {obs_in* sg13g2_buf_8}

# Pins by edge
set pin_edges {
  west  {smp_in_* obs_out*}
  east  {smp_out_* obs_in*}
  south {clk ring_clk rst_n ring_rst_n scan_* ring_in_* ring_out_*}
}

# Scan chains by clock
set scan_chains {clk 1 ring_clk 1}
set scan_first_port 16

# Placement. The top has no feedthrough station. During global placement the strip under the partitions is open only
# in a window under the middle of each.
set feedthrough_stations {}
set strip_window 200.0

# The clipper's copy of Tc, loaded from the register block in the west zone, stands in the east zone: left to the
# placer, release 3.0's first top put some of its bits in the west, 6.8 mm from the squarer and compare logic that
# they drive, a path 1.5 ns short of the period at global route
set zone_anchors {east {u_clipper.thresh_in*}}
set place_density 0.60

# Spare groups on a grid of columns by rows over each zone, and one under each partition in the south strip
set spare_grid {west {2 4} east {3 4} strip {4 1}}

# Clock tree: Liberty's fanout limit of 8 binds the tree too. The tree builder balances each partition's clock pin
# against the insertion delay that its view gives.
set cts_cluster_size 8
set cts_cluster_diameter 80
set cts_buffer_distance 150
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8}
set cts_root_buffer sg13g2_buf_8
set cts_leaf_buffer sg13g2_buf_4
set early_clock_masters {}
set early_clock_terms {}
set early_clock_lead 0.0

# Trunk buffers, smallest first, and the output slew at the slow corner, in ns, that sizes each one. The trunks run
# 470 um between repeaters, so clock wires keep the tree builder's own length limit.
set trunk_masters {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set trunk_slew 0.1

# Clock pin slew in ns that the tree must meet at the slow corner
set clock_slew_limit 0.15

# Repair margins in ns, each set from sign-off's reading of release 2.0's top
# Placement setup, none: its clocks are ideal, and the tree and global route repair again
# Tree setup, none: its placement estimates read every endpoint within 0.5 ns at least 0.38 ns worse than sign-off
# Hold at the tree and at global route: the reset synchroniser's late-clocked retiming registers lost 0.12 ns of removal
set hold_margin 0.2
# Setup at global route: a partition's rst_n pin lost 0.30 ns, as the estimate clocked that partition 0.30 ns late
set route_setup_margin 0.35

# Hold side of the partitions' port budgets, met in the ECO stage by delay cells on the top's side of each pin
# (flow/scripts/budget_hold.tcl): the hold margin in ns to reach at the fast corner, the setup margin in ns at the slow
# corner below which a pin is left short, the cell, and its smallest delay at the fast corner in its Liberty table,
# which sets how many cells a pin gets. The margins are counted through the views, which read hold within 0.013 ns
# below the port budget check's flat timing on the outputs that release 3.1's first routed top missed, and setup up to
# 0.45 ns above it; the floor leaves a pin at least 0.55 ns of setup.
set budget_hold_target 0.05
set budget_hold_setup_floor 1.0
set budget_hold_cell sg13g2_dlygate4sd1_1
set budget_hold_cell_delay 0.078

# Global routing capacity left to the router on each layer, lowest where the cells' pins crowd Metal2 and Metal3
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# No macro output is captured at its pin at the top
set capture_masters {}

# Slew and capacitance margins of the repair at global route, in percent. The top's long nets in the south strip
# extract slower and heavier than global routing estimates them (2.64 ns against Liberty's 2.51 ns, and 652.6 fF on
# a clip_thresh bit against 600 fF with a margin of 20%, at sign-off). With 30% and 40%, release 2.0's first top
# still read 2.629 ns on a ring_rst_n branch and 628.3 fF on a clip_thresh bit, each a sg13g2_buf_2 driving 1.7 mm
# over the partitions, where no repeater can stand.
set repair_slew_margin 50
set repair_cap_margin 60

# Rounds of repair at global route, the second on the routes that the antenna repair left
set route_repair_rounds 2
