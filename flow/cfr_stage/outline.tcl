# Stage partition outline

# Width: the SRAM row with its gaps
set db [ord::get_db]
set row_width [expr {2 * $sram_edge_gap + ([llength $sram_order] - 1) * $sram_gap}]
foreach master_name $sram_order {
  set master [$db findMaster $master_name]
  set row_width [expr {$row_width + [$master getWidth] / 1000.0}]
}
set core_width [expr {[snap $row_width 0.48] + 0.48}]

# Height: the starting utilization over that width, in whole rows
set needed [expr {([dict get $area cells] + [dict get $area macros]) / $utilization}]
set core_height [expr {ceil($needed / $core_width / 3.78) * 3.78}]

# Derive the outline, then stop unless it is the stated one, which was fixed at the RTL freeze
set derived_core [list $die_margin_x $die_margin_y [expr {$die_margin_x + $core_width}] [expr {$die_margin_y + $core_height}]]
set derived_die [list 0 0 [expr {$core_width + 2 * $die_margin_x}] [expr {$core_height + 2 * $die_margin_y}]]
foreach {name derived stated} [list core $derived_core $core_box die $derived_die $die_box] {
  set derived [lmap value $derived { format %.2f $value }]
  if {$derived ne [lmap value $stated { format %.2f $value }]} {
    error "the synthesized area gives the $name box {$derived}, the stated one is {$stated}"
  }
}
lassign $core_box core_lx core_ly core_ux core_uy
set core_area $core_box
set die_area $die_box
