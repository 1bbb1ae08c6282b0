# Partition abstract

# Write the LEF, or the Liberty view of one corner with only that corner loaded

if {$::env(VIEW) ne "lef"} { set ::env(CORNERS) $::env(VIEW) }
source $::env(FLOW_DIR)/scripts/load.tcl
file mkdir $build/abstract
read_db $build/9_detail_place.odb

if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $build/abstract/$design.lef
  puts "Saved $build/abstract/$design.lef"
  exit
}

# Leave out the port drivers, which write_timing_model would count into every arc
set ::abstract_view 1
read_constraints
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$::env(VIEW) -cell_name $design $build/abstract/${design}_$::env(VIEW).lib
puts "Saved $build/abstract/${design}_$::env(VIEW).lib"
