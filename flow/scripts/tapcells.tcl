# Row cutting stage

# The kit has no tap or end cells, so this stage only clears the macros' halos

source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/$design/settings.tcl
load_stage 3_pins

# Cut rows under the macros and their halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Block the halos for global placement too, which ignores rows
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}
save_stage 4_tapcells
