# Stage partition outline

# Width: the SRAM row with its gaps
set db [ord::get_db]
set row_width [expr {2 * $sram_edge_gap + ([llength $sram_order] - 1) * $sram_gap}]
foreach master_name $sram_order {
  set master [$db findMaster $master_name]
  set row_width [expr {$row_width + [$master getWidth] / 1000.0}]
}
set core_width [expr {[snap $row_width 0.48] + 0.48}]

# Height: the starting utilization over that width
set needed [expr {([dict get $area cells] + [dict get $area macros]) / $utilization}]
set core_height [expr {ceil($needed / $core_width / 3.78) * 3.78}]

set core_lx $die_margin_x
set core_ly $die_margin_y
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set core_area [list $core_lx $core_ly $core_ux $core_uy]
set die_area [list 0 0 [expr {$core_ux + $die_margin_x}] [expr {$core_uy + $die_margin_y}]]
