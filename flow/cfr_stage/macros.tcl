# Stage partition SRAM row

# Collect the SRAMs by master: the allocators' copies by index, then the delay line
set allocator_srams {}
set delay_srams {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    RM_IHPSG13_1P_512x32_c2_bm_bist { lappend allocator_srams $inst }
    RM_IHPSG13_2P_512x32_c2_bm_bist { lappend delay_srams $inst }
  }
}
set allocator_srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $allocator_srams]
if {[llength $allocator_srams] != 2 || [llength $delay_srams] != 1} {
  error "expected two single-port and one two-port SRAM, found [llength $allocator_srams] and [llength $delay_srams]"
}

# Place them west to east along the north edge, pins facing south
set x [expr {$core_lx + $sram_edge_gap}]
foreach inst [concat $allocator_srams $delay_srams] {
  set master [$inst getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  set y [expr {round(($core_uy - $height) / 0.005) * 0.005}]
  place_macro -macro_name [$inst getName] -location [list [snap $x 0.48] $y] -orientation $sram_orientation
  set x [expr {$x + $width + $sram_gap}]
}
