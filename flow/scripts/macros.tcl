# Macro placement stage

source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/$design/settings.tcl
load_stage 1_floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

if {$design eq "cfr_top"} {
  set stage_master [[ord::get_db] findMaster cfr_stage]
  set stage_width [expr {[$stage_master getWidth] / double($dbu)}]
  set stage_height [expr {[$stage_master getHeight] / double($dbu)}]
}
source $::env(FLOW_DIR)/$design/macros.tcl

# Fix the macros where they stand
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus LOCKED
    puts [format "Macro %s %s at %.2f %.2f %s" [$inst getName] [[$inst getMaster] getName] \
      [expr {[lindex [$inst getLocation] 0] / double($dbu)}] [expr {[lindex [$inst getLocation] 1] / double($dbu)}] \
      [$inst getOrient]]
  }
}
save_stage 2_macros
