# Stage partition pins

# West and east pins share heights, so that the buses run straight across the channels
set sram_bottom $die_uy
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set sram_bottom [expr {min($sram_bottom, [lindex [$inst getLocation] 1] / double($dbu))}]
  }
}
set pitch 1.68
set group_gap 20.16
set west_groups [list [bits obs_out*] [bits {smp_in_valid smp_in_i* smp_in_q*}] [bits {ring_in_valid ring_in_first ring_in_data*}]]
set east_groups [list [bits obs_in*] [bits {smp_out_valid smp_out_i* smp_out_q*}] [bits {ring_out_valid ring_out_first ring_out_data*}]]
set count [llength [concat {*}$west_groups]]
set span [expr {($count - [llength $west_groups]) * $pitch + ([llength $west_groups] - 1) * $group_gap}]
set y [expr {round(($sram_bottom / 2 + $span / 2) / 0.42) * 0.42}]
foreach west $west_groups east $east_groups {
  foreach west_pin $west east_pin $east {
    edge_pin $west_pin west $y
    edge_pin $east_pin east $y
    set y [expr {$y - $pitch}]
  }
  set y [expr {$y + $pitch - $group_gap}]
}

# South pins around the middle, clocks at the centre
set south [bits {scan_in* scan_en scan_mode rst_n clk ring_clk ring_rst_n evt_peak evt_overflow scan_out*}]
set pitch 4.8
set x [expr {round(($die_ux / 2 - ([llength $south] - 1) * $pitch / 2) / 0.48) * 0.48}]
foreach pin $south {
  edge_pin $pin south $x
  set x [expr {$x + $pitch}]
}
