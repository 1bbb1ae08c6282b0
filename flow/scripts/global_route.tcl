# Global routing stage

source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/timing.tcl
source $::env(FLOW_DIR)/$design/settings.tcl
set ::clock_tree_built 1
load_stage 11_cts
set db [ord::get_db]
set block [ord::get_db_block]

# Put a diode beside each partition input and each gate that a partition drives. The abstract has no antenna values,
# so neither the router's check nor repair_antennas sees the partition's side of those nets.
set diodes 0
set partition_diodes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne "cfr_stage"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue
    if {[$iterm isInputSignal]} {
      set beside [list $iterm]
    } else {
      set beside {}
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} { lappend beside $load }
      }
    }
    foreach target $beside {
      lassign [$target getAvgXY] found x y
      set diode [odb::dbInst_create $block [$db findMaster sg13g2_antennanp] partition_diode_$diodes]
      [$diode findITerm A] connect $net
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      lappend partition_diodes $diode
      incr diodes
    }
  }
}

# Hold the diodes where legalization puts them, so that the repair's later legalizations leave them alone. On release
# 3.0's first top the repair stopped on a diode that the router's incremental update did not know (DRT-9419, inst
# not found in insts_set_).
if {$diodes} {
  global_connect
  detailed_placement
  foreach diode $partition_diodes { $diode setPlacementStatus FIRM }
  puts "Partition pin diodes: $diodes"
}

# Route with the layers' capacity lowered where the cells' pins crowd them
file delete -force {*}[glob -nocomplain $build/reports/congestion*.rpt]
set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments { set_global_routing_layer_adjustment $layer $adjustment }
pin_access
global_route -congestion_report_file $build/reports/congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing

# Read the SDC again, so that the port budgets count from the register nearest the mean clock arrival on the routes
# rather than on the bare pins of the loaded database
read_constraints
estimate_parasitics -global_routing
report_corners global_route_routed

# Repair slew, capacitance and fanout with the routes' parasitics, then setup and hold at both corners. A repeater
# can land over a partition, whose nearest rows lie up to a partition's height away, so legalization may move far.
set displacement {1000 1100}

# Keep 30% of capacitance in hand, since global routing estimates long nets light: on release 2.0's partition, nets
# that extract at 100 to 200 fF read a quarter less, those over 200 fF less than half. A level may also cap the length
# of a signal wire, where a register drives a port across the die.
set cap_margin [expr {max($repair_cap_margin, 30)}]
set wire_args {}
if {[file exists $::env(FLOW_DIR)/$design/route_repair.tcl]} {
  source $::env(FLOW_DIR)/$design/route_repair.tcl
  set wire_args [list -max_wire_length $repair_max_wire_length]
}
repair_design -slew_margin $repair_slew_margin -cap_margin $cap_margin {*}$wire_args
global_route -start_incremental
detailed_placement -max_displacement $displacement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair_design.rpt
estimate_parasitics -global_routing

# Repair setup and hold with the level's margins
repair_timing -setup -hold -setup_margin $route_setup_margin -hold_margin $hold_margin -verbose
global_route -start_incremental
detailed_placement -max_displacement $displacement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair_timing.rpt

# Repair antennas with diodes
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose

# Repair again on the routes that the antenna repair and the last incremental route left, where a level asks for it.
# On release 3.0's top they moved a clip_thresh bit's repeater chain into the south strip after the repair had seen
# it short, and a sg13g2_buf_2 drove 1.07 pF there.
if {[info exists route_repair_rounds]} {
  for {set round 1} {$round < $route_repair_rounds} {incr round} {
    estimate_parasitics -global_routing
    repair_design -slew_margin $repair_slew_margin -cap_margin $cap_margin {*}$wire_args
    repair_timing -setup -hold -setup_margin $route_setup_margin -hold_margin $hold_margin -verbose
    global_route -start_incremental
    detailed_placement -max_displacement $displacement
    global_route -end_incremental -congestion_report_file $build/reports/congestion_repair_timing.rpt
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
    check_placement -verbose
  }
}
check_antennas -report_file $build/reports/global_route_antennas.txt
global_connect

# Judge the routes: congestion left after the last incremental route, and timing with their parasitics
set markers 0
if {[file exists $build/reports/congestion_repair_timing.rpt]} {
  foreach line [split [exec cat $build/reports/congestion_repair_timing.rpt] \n] {
    if {[string match "*violation type*" $line]} { incr markers }
  }
}
puts "global_route: congestion_markers $markers"
estimate_parasitics -global_routing
report_corners global_route
report_worst_paths global_route
report_electrical global_route
save_stage 12_global_route
