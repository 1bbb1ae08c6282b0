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

# For the top's flow, the partition's port budgets at this corner: each clock's mean arrival at the partition's
# registers, from which the budgets count, and each port's clock, minimum and maximum delay as the constraints give them
if {$design ne "cfr_stage"} exit
set budget_file $build/abstract/${design}_$::env(VIEW).budgets
write_sdc -no_timestamp $budget_file.sdc
set delays {}
foreach line [split [exec cat $budget_file.sdc] \n] {
  if {![regexp {^set_(input|output)_delay } $line]} continue
  if {![regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) .*\[get_ports \{([^\}]+)\}\]$} \
          $line -> direction value clock side ports]} {
    error "abstract: unparsed line of the written constraints: $line"
  }
  foreach port $ports {
    if {[dict exists $delays $port clock] && [dict get $delays $port clock] ne $clock} {
      error "abstract: $port has budgets on two clocks"
    }
    dict set delays $port direction $direction
    dict set delays $port clock $clock
    dict set delays $port $side $value
  }
}
file delete $budget_file.sdc
if {![dict size $delays]} { error "abstract: the constraints give no port budget" }
set out [open $budget_file w]
puts $out "# Port budgets of $design at the $::env(VIEW) corner for the top's flow, written by flow/scripts/abstract.tcl"
puts $out "# reference CLOCK NS: mean clock arrival at the registers; port NAME DIRECTION CLOCK MIN_NS MAX_NS"
foreach clock {clk ring_clk} { puts $out [format "reference %s %.4f" $clock [mean_clock_arrival $clock]] }
dict for {port entry} $delays {
  set min [expr {[dict exists $entry min] ? [dict get $entry min] : "-"}]
  set max [expr {[dict exists $entry max] ? [dict get $entry max] : "-"}]
  puts $out "port $port [dict get $entry direction] [dict get $entry clock] $min $max"
}
close $out
puts "Saved $budget_file"
