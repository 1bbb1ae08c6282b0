# Scan replacement stage, ahead of the power grid (scan_replace fails on this kit once the grid exists)

source $::env(FLOW_DIR)/scripts/load.tcl
load_stage 4_tapcells

scan_replace

# Count flops by master and stop on any without scan
set counts {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_s?df} $master]} { dict incr counts $master }
}
dict for {master count} $counts { puts "flops: $master $count" }
foreach master [dict keys $counts] {
  if {![string match sg13g2_sdf* $master]} { error "$master was not replaced by a scan flop" }
}
save_stage 5_scan_replace
