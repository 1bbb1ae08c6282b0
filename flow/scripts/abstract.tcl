# Abstract views

# Write the LEF, the Liberty view of one corner with only that corner loaded, or the constraints of one mode

if {$::env(VIEW) ni {lef func shift}} { set ::env(CORNERS) $::env(VIEW) }
source $::env(FLOW_DIR)/scripts/load.tcl
file mkdir $build/abstract
read_db $build/final/$design.odb

if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $build/abstract/$design.lef
  puts "Saved $build/abstract/$design.lef"
  exit
}

# Write one mode's constraints as plain SDC. The budgets' reference registers are chosen on the extracted layout at
# the slow and fast corners together.
if {$::env(VIEW) in {func shift}} {
  set ::clock_tree_built 1
  read_spef $build/final/$design.spef
  set ::env(SIGNOFF_MODE) $::env(VIEW)
  read_sdc $project/sdc/$design.sdc
  write_sdc -no_timestamp $build/abstract/${design}_$::env(VIEW).sdc
  puts "Saved $build/abstract/${design}_$::env(VIEW).sdc"
  exit
}

# Leave out the port drivers, which write_timing_model would count into every arc
set ::abstract_view 1
set ::clock_tree_built 1
read_constraints
read_corner_spef $build/final/$design.spef

# Time the test pins too, which the flow's mode leaves out
sta::unset_path_exceptions -from [get_ports {scan_en scan_mode}]

# Keep the tree's insertion delay in the arcs, and the source latency out
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$::env(VIEW) -cell_name $design $build/abstract/${design}_$::env(VIEW).lib
puts "Saved $build/abstract/${design}_$::env(VIEW).lib"
