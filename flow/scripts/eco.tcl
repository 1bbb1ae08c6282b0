# Electrical ECO stage on the routed database

source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/$design/settings.tcl
set ::clock_tree_built 1
load_stage 13_detail_route
set block [ord::get_db_block]

# Measure in a session of its own: extract, read the SPEF back scaled for each corner as sign-off does, and list the
# pins over a slew or capacitance limit. Extraction drops the router's patches, which a later detailed_route in the
# same session refuses, so the repair session reads this SPEF instead.
if {[info exists ::env(ECO_MEASURE)]} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/reports/eco.spef
  read_corner_spef $build/reports/eco.spef
  report_check_types -max_slew -max_capacitance -violators > $build/reports/eco_electrical.txt
  puts "Saved $build/reports/eco_electrical.txt"
  exit
}
read_corner_spef $build/reports/eco.spef

# Find the buffer that drives each net over a limit, from its driver pin or from a load pin on the net
set drivers {}
foreach line [split [exec cat $build/reports/eco_electrical.txt] \n] {
  if {![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin_name]} continue
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} { error "eco: pin $pin_name of the report is not in the design" }
  set net [get_nets -quiet -of_objects $pin]
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set name [get_full_name [get_cells -of_objects $driver]]
    if {$name ni $drivers} { lappend drivers $name }
  }
}

# Size each such buffer up by one step
set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set resized {}
foreach name $drivers {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  set index [lsearch -exact $sizes $master]
  if {$index < 0 || $index == [llength $sizes] - 1} {
    puts "eco: $name ($master) drives a net over a limit and has no larger buffer"
    continue
  }
  lappend resized $inst [lindex $sizes [expr {$index + 1}]]
}
puts "eco: [llength $drivers] drivers over a limit, [expr {[llength $resized] / 2}] sized up"

# The partitions' port budgets, where a level asks for their hold side to be met
set partition_budgets {}
if {[info exists budget_hold_target]} {
  source $::env(FLOW_DIR)/scripts/budget_hold.tcl
  foreach corner {slow fast} {
    dict set partition_budgets $corner [budget_read $abstract_dir/cfr_stage_$corner.budgets]
  }
}

# Swap the masters and put in the budgets' delay cells, then legalise the new and swapped cells alone and route their
# nets again. The database stays as it is when no cell changes.
set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments { set_global_routing_layer_adjustment $layer $adjustment }
global_route -start_incremental
set db [ord::get_db]
foreach {inst master} $resized {
  puts "eco: [$inst getName] [[$inst getMaster] getName] -> $master"
  $inst swapMaster [$db findMaster $master]
}
set swapped [lmap {inst master} $resized { set inst }]
if {[dict size $partition_budgets]} {
  lappend swapped {*}[budget_hold $partition_budgets $budget_hold_target $budget_hold_setup_floor $budget_hold_cell \
    $budget_hold_cell_delay $build/reports/budget_hold.txt]
}
if {![llength $swapped]} {
  global_route -end_incremental
  save_stage 13_eco
  exit
}
set locked {}
foreach inst [$block getInsts] {
  if {$inst ni $swapped && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
foreach inst $swapped {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}
global_route -end_incremental -congestion_report_file $build/reports/eco_congestion.rpt
set route_args [list -output_drc $build/reports/eco_route_drc.rpt -verbose 1]
detailed_route {*}$route_args
set rounds 0
while {[check_antennas -report_file $build/reports/eco_antennas.txt] && $rounds < 3} {
  repair_antennas sg13g2_antennanp -ratio_margin 10
  detailed_route {*}$route_args
  incr rounds
}
global_connect

# Count what is left, as the routing stage does
set markers 0
foreach line [split [exec cat $build/reports/eco_route_drc.rpt] \n] {
  if {[string match "*violation type*" $line]} { incr markers }
}
set antennas [check_antennas -report_file $build/reports/eco_antennas.txt]
puts "eco: drc_markers $markers antenna_nets $antennas antenna_rounds $rounds"
if {![design_is_routed]} { error "nets are left unrouted" }
save_stage 13_eco
