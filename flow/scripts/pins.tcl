# Pin placement stage

source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/$design/settings.tcl
load_stage 2_macros

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_ux [expr {[$die xMax] / double($dbu)}]
set die_uy [expr {[$die yMax] / double($dbu)}]

# Put one pin on an edge: west and east on Metal3 at height y, south on Metal4 at x
proc edge_pin {name edge position} {
  global die_ux
  switch $edge {
    west  { place_pin -pin_name $name -layer Metal3 -location [list 0.5 $position] -pin_size {1.0 0.2} -force_to_die_boundary }
    east  { place_pin -pin_name $name -layer Metal3 -location [list [expr {$die_ux - 0.5}] $position] -pin_size {1.0 0.2} -force_to_die_boundary }
    south { place_pin -pin_name $name -layer Metal4 -location [list $position 0.5] -pin_size {0.2 1.0} -force_to_die_boundary }
  }
}

# Expand bus names into bits, most significant first as written
proc bits {names} {
  set found {}
  foreach name $names {
    foreach port [get_ports $name] { lappend found [get_full_name $port] }
  }
  return $found
}

source $::env(FLOW_DIR)/$design/pins.tcl

# Every port must have been placed
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { error "pin [$bterm getName] was not placed" }
}
save_stage 3_pins
