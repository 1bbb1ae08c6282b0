# Top outline

# Height: a partition along the north side and the south strip
set db [ord::get_db]
set stage_master [$db findMaster cfr_stage]
set stage_width [expr {[$stage_master getWidth] / 1000.0}]
set stage_height [expr {[$stage_master getHeight] / 1000.0}]
set core_height [expr {ceil(($stage_height + $south_strip) / 3.78) * 3.78}]

# Width: the partitions and channels, and a west and an east zone, each wide enough for the units that it holds
source $::env(FLOW_DIR)/cfr_top/units.tcl
set block [ord::get_db_block]
dict for {zone zone_area} [zone_areas $zones $zone_exceptions] {
  set width [expr {max($zone_area / $zone_utilization / $core_height, $min_zone_width)}]
  set ${zone}_zone_width [expr {[snap $width 0.48] + 0.48}]
  odb::dbDoubleProperty_create $block ${zone}_zone_width [set ${zone}_zone_width]
  puts [format "Zone %s: %.0f um2 of cells, %.2f um wide" $zone $zone_area [set ${zone}_zone_width]]
}
set row_width [expr {$stage_count * $stage_width + ($stage_count - 1) * $channel_width}]
set core_width [expr {$west_zone_width + $row_width + $east_zone_width}]

set core_lx $die_margin_x
set core_ly $die_margin_y
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set core_area [list $core_lx $core_ly $core_ux $core_uy]
set die_area [list 0 0 [expr {$core_ux + $die_margin_x}] [expr {$core_uy + $die_margin_y}]]
