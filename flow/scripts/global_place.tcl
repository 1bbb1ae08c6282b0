# Global placement stage

source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/$design/settings.tcl
load_stage 6_pdn

set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.3

# Fix each feedthrough station's registers halfway between the two ports that each joins, before the placer buffers
# them. The placer leaves them anywhere along the straight line between the ports, which can put a whole partition's
# width on one side.
set block [ord::get_db_block]
set stations {}
foreach inst [$block getInsts] {
  if {![string match $feedthrough_stations [$inst getName]]} continue
  set ends {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {D Q} || [$iterm getNet] eq "NULL"} continue
    foreach bterm [[$iterm getNet] getBTerms] { lappend ends [$bterm getBBox] }
  }
  if {[llength $ends] != 2} { error "station register [$inst getName] joins [llength $ends] ports, not 2" }
  lassign $ends first second
  set x [expr {([$first xCenter] + [$second xCenter]) / 2 - [[$inst getMaster] getWidth] / 2}]
  set y [expr {([$first yCenter] + [$second yCenter]) / 2}]
  $inst setLocation $x $y
  $inst setPlacementStatus LOCKED
  lappend stations $inst
}
puts "Station registers fixed halfway: [llength $stations]"

# Fix a level's zone anchors, registers that take a signal across the die, in a column at the middle of their zone
# for global placement alone, so that the long wire ends at the register and the logic behind it stays in the zone
if {[info exists zone_anchors]} {
  source $::env(FLOW_DIR)/$design/units.tcl
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  dict for {zone patterns} $zone_anchors {
    set width [expr {round([[odb::dbDoubleProperty_find $block ${zone}_zone_width] getValue] * $dbu)}]
    set x [expr {$zone eq "west" ? [$core xMin] + $width / 2 : [$core xMax] - $width / 2}]
    set y [expr {([$core yMin] + [$core yMax]) / 2}]
    set anchors 0
    foreach inst [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
      if {![matches_any $patterns [$inst getName]]} continue
      $inst setLocation $x [expr {$y + $anchors * round(3.78 * $dbu)}]
      $inst setPlacementStatus LOCKED
      lappend stations $inst
      incr anchors
    }
    if {!$anchors} { error "no register matches the $zone zone's anchors {$patterns}" }
    puts "Zone anchors fixed in the $zone zone: $anchors"
  }
}

# Keep a top's zones together during global placement alone, and let repair and legalization use the whole strip
set guards {}
if {[info exists strip_window]} {
  source $::env(FLOW_DIR)/$design/units.tcl
  set guards [create_strip_guards $strip_window]
  lappend stations {*}[place_strip_stations $zone_exceptions]
}

global_placement -density $place_density -timing_driven -pad_left 1 -pad_right 1

# Bring a top's zone logic back into its zones, and spread it there again from where it stands (incremental mode
# skips a design whose cells are all placed)
if {[info exists strip_window]} {
  clamp_zone_cells $zones $zone_exceptions
  global_placement -skip_initial_place -density $place_density -timing_driven -pad_left 1 -pad_right 1
}

foreach guard $guards { odb::dbBlockage_destroy $guard }
foreach inst $stations { $inst setPlacementStatus PLACED }

global_connect
report_placement global_place
save_stage 7_global_place
