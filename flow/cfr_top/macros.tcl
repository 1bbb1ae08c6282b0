# Top partition row

# Collect the partitions in instance order, stage 0 at the west
set stages {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cfr_stage"} { lappend stages $inst }
}
set stages [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $stages]
if {[llength $stages] != $stage_count} { error "expected $stage_count partitions, found [llength $stages]" }

# Place them in a row along the north edge with plain channels between them
set x [expr {$core_lx + [[odb::dbDoubleProperty_find $block west_zone_width] getValue]}]
foreach inst $stages {
  set y [expr {round(($core_uy - $stage_height) / 0.005) * 0.005}]
  place_macro -macro_name [$inst getName] -location [list [snap $x 0.48] $y] -orientation $stage_orientation -exact
  set x [expr {$x + $stage_width + $channel_width}]
}
