# Top outline

# Height: a partition along the north side and the south strip
set db [ord::get_db]
set stage_master [$db findMaster cfr_stage]
set stage_width [expr {[$stage_master getWidth] / 1000.0}]
set stage_height [expr {[$stage_master getHeight] / 1000.0}]
set core_height [expr {ceil(($stage_height + $south_strip) / 3.78) * 3.78}]

# Width: the partitions and channels, and the top's logic in a west and an east zone
set zone_width [expr {[dict get $area cells] / $zone_utilization / 2 / $core_height}]
set zone_width [expr {[snap [expr {max($zone_width, $min_zone_width)}] 0.48] + 0.48}]
set row_width [expr {$stage_count * $stage_width + ($stage_count - 1) * $channel_width}]
set core_width [expr {[snap [expr {2 * $zone_width + $row_width}] 0.48] + 0.48}]

set core_lx $die_margin_x
set core_ly $die_margin_y
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set core_area [list $core_lx $core_ly $core_ux $core_uy]
set die_area [list 0 0 [expr {$core_ux + $die_margin_x}] [expr {$core_uy + $die_margin_y}]]
