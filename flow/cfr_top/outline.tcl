# Top outline

# Height: a partition along the north side and the south strip, in whole rows
set db [ord::get_db]
set stage_master [$db findMaster cfr_stage]
set stage_width [expr {[$stage_master getWidth] / 1000.0}]
set stage_height [expr {[$stage_master getHeight] / 1000.0}]
set core_height [expr {ceil(($stage_height + $south_strip) / 3.78) * 3.78}]

# Width: the partitions and channels, and a west and an east zone, each wide enough for its units' cells
source $::env(FLOW_DIR)/cfr_top/units.tcl
set block [ord::get_db_block]
set core_width [expr {$stage_count * $stage_width + ($stage_count - 1) * $channel_width}]
dict for {zone zone_area} [zone_areas $zones $zone_exceptions] {
  set width [expr {[snap [expr {max($zone_area / $zone_utilization / $core_height, $min_zone_width)}] 0.48] + 0.48}]
  set core_width [expr {$core_width + $width}]
  puts [format "Zone %s: %.0f um2 of cells, %.2f um wide at %.0f%%, %.2f um stated" $zone $zone_area $width \
    [expr {100.0 * $zone_utilization}] [set ${zone}_zone_width]]
  if {abs($width - [set ${zone}_zone_width]) > 0.005} {
    error [format "the synthesized area gives a %s zone of %.2f um, the stated one is %.2f um" $zone $width \
      [set ${zone}_zone_width]]
  }
  odb::dbDoubleProperty_create $block ${zone}_zone_width [set ${zone}_zone_width]
}

# Derive the outline, then stop unless it is the stated one, which was fixed at the RTL freeze
set derived_core [list $die_margin_x $die_margin_y [expr {$die_margin_x + $core_width}] [expr {$die_margin_y + $core_height}]]
set derived_die [list 0 0 [expr {$core_width + 2 * $die_margin_x}] [expr {$core_height + 2 * $die_margin_y}]]
foreach {name derived stated} [list core $derived_core $core_box die $derived_die $die_box] {
  set derived [lmap value $derived { format %.2f $value }]
  if {$derived ne [lmap value $stated { format %.2f $value }]} {
    error "the synthesized area and the partition give the $name box {$derived}, the stated one is {$stated}"
  }
}
lassign $core_box core_lx core_ly core_ux core_uy
set core_area $core_box
set die_area $die_box
