# Stage partition settings

# Floorplan. The outline in um is derived from the synthesized area of the frozen RTL at the starting utilization,
# and stated here so that a change of the netlist stops the flow instead of moving the outline.
set die_box {0 0 1659.36 899.64}
set core_box {10.08 11.34 1649.28 888.30}
set utilization 0.52
set die_margin_x 10.08
set die_margin_y 11.34
set sram_edge_gap 40.0
set sram_gap 20.0
set macro_halo 10.0
set sram_order {
  RM_IHPSG13_1P_512x32_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist
  RM_IHPSG13_2P_512x32_c2_bm_bist
}
set sram_orientation R0

# Routing layers: Metal1 for cell pins only
set min_routing_layer Metal2
set max_routing_layer TopMetal1
set supply_pin_layer TopMetal1

# Pins by edge
set pin_edges {
  west  {smp_in_* ring_in_* obs_out*}
  east  {smp_out_* ring_out_* obs_in*}
  south {clk ring_clk rst_n ring_rst_n scan_* evt_*}
}

# Scan chains by clock
set scan_chains {clk 3 ring_clk 1}
set scan_first_port 0

# Placement. The observation station's registers stand halfway across the partition.
set feedthrough_stations {u_obs.*}
set place_density 0.62

# Spare groups on a grid of columns by rows over the logic band
set spare_grid {band {9 4}}

# Clock tree: Liberty's fanout limit of 8 binds the tree too. Leaf buffers are sized for their clusters and the
# root for the trunk.
set cts_cluster_size 8
set cts_cluster_diameter 80
set cts_buffer_distance 150
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8}
set cts_root_buffer sg13g2_buf_8
set cts_leaf_buffer sg13g2_buf_4

# Longest clock wire in um, and the clock pin slew in ns that the tree must meet at the slow corner
set cts_max_wire_length 450
set clock_slew_limit 0.15

# Latest register clock arrival after its clock's mean at the slow corner that the tree may leave, in ns, against
# sign-off's 0.5 ns for registers at ports
set clock_trim_limit 0.35

# Tap the SRAM clock pins from the tree ahead of the registers that drive them, which covers the macros' input hold
set early_clock_masters {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
set early_clock_terms {A_CLK B_CLK}
set early_clock_lead 0.7

# Repair margins in ns, each set from sign-off's reading of release 2.0's partition
# Placement setup, none: its clocks are ideal, and the tree and global route repair again
# Tree setup, none: its placement estimates read every endpoint within 0.5 ns at least 0.07 ns worse than sign-off
# Hold at the tree and at global route: endpoints left within 0.05 ns of the margin lost up to 0.05 ns by sign-off
set hold_margin 0.1
# Setup at global route: the clock gates' enables from rst_n lost 0.15 ns, their long nets estimated a third as heavy
set route_setup_margin 0.2

# Global routing capacity left to the router on each layer, lowest where the cells' pins crowd Metal2 and Metal3
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}

# Registers that capture these macros' outputs stand at the output pins
set capture_masters {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}

# Slew and capacitance margins of the repair at global route, in percent
set repair_slew_margin 0
set repair_cap_margin 0
