# Clock tree stage

source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/timing.tcl
source $::env(FLOW_DIR)/$design/settings.tcl
load_stage 10_detail_place
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the early sinks off the clock net, so that the tree builder balances the registers alone
set early_cells {}
foreach master $early_clock_masters {
  foreach cell [get_cells -quiet -filter "ref_name == $master" *] { dict set early_cells [sta::sta_to_db_inst $cell] $cell }
}
# The clock port that drives a net, through buffers and inverters
proc root_port {net} {
  while {![llength [$net getBTerms]]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || [$driver findITerm A] eq "NULL"} { error "clock net [$net getName] has no port upstream" }
    set net [[$driver findITerm A] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}
set early_sinks {}
set early_ports {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $early_clock_masters} continue
  foreach term $early_clock_terms {
    set iterm [$inst findITerm $term]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set port [root_port [$iterm getNet]]
    if {[dict exists $early_ports $inst] && [dict get $early_ports $inst] ne $port} {
      error "[$inst getName] has clock pins on $port and [dict get $early_ports $inst]"
    }
    dict set early_ports $inst $port
    dict lappend early_sinks $inst $iterm
    $iterm disconnect
  }
}
puts "Early clock sinks: [dict size $early_sinks] instances"

# Build the tree, below the level's own trunks where it has them. Clusters of at most 8 sinks keep the leaves within
# Liberty's fanout limit. Without a list the tree builder draws every buffer as the largest one, and by default it
# hangs buffers and inverters that drive nothing on light leaves to balance them.
set cts_args [list -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -distance_between_buffers $cts_buffer_distance \
  -buf_list $cts_buffers -root_buf $cts_root_buffer -sink_clustering_buffer $cts_leaf_buffer \
  -dont_use_dummy_load -repair_clock_nets]
if {[file exists $::env(FLOW_DIR)/$design/trunks.tcl]} {
  source $::env(FLOW_DIR)/$design/trunks.tcl
  clock_tree_synthesis -clk_nets [join $tree_nets " "] {*}$cts_args
} else {
  clock_tree_synthesis {*}$cts_args
}

# Buffer the clock wires longer than cts_max_wire_length, where a level sets it. The tree builder can leave a branch
# buffer of a widely spread gated net hundreds of um from its registers, and its own repair allows about 1,470 um.
if {[info exists cts_max_wire_length]} {
  repair_clock_nets -max_wire_length $cts_max_wire_length
}
detailed_placement

# Time with the built tree from here on, and balance the trunks' leaves
set ::clock_tree_built 1
read_constraints
if {[info procs balance_trunks] ne ""} {
  balance_trunks
  detailed_placement
}
estimate_parasitics -placement
report_corners cts_tree
report_clock_network cts_tree

# Earliest late arrival at the slow corner over the register clock pins that feed an instance's inputs. The earliest
# driver sets the SRAM's input hold. Tie cells have no arrival.
proc driver_arrival {cell} {
  global early_clock_terms
  set data_pins {}
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ni $early_clock_terms} { lappend data_pins $pin }
  }
  set times {}
  foreach start [get_fanin -to $data_pins -startpoints_only -flat] {
    set time [get_property $start arrival_max_rise]
    if {$time > -1e9 && [get_full_name [get_cells -of_objects $start]] ne [get_full_name $cell]} { lappend times $time }
  }
  return [tcl::mathfunc::min {*}$times]
}

# Tree nets driven by a buffer with no clock gate between them and the given clock port, with room for one more load
proc ungated_tree_nets {port} {
  global block cts_cluster_size
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$driver eq "" || $loads >= $cts_cluster_size} continue
    set inst $driver
    while {$inst ne "" && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set upstream [[$inst findITerm A] getNet]
      if {[llength [$upstream getBTerms]]} {
        if {[[lindex [$upstream getBTerms] 0] getName] eq $port} { lappend found $net $driver }
        break
      }
      set inst ""
      foreach iterm [$upstream getITerms] {
        if {[$iterm isOutputSignal]} { set inst [$iterm getInst] }
      }
    }
  }
  return $found
}

# Feed an early instance's clock pins from a tree net through a new buffer, and return how far ahead of the earliest
# driver they then arrive
proc attach_early {inst iterms tree_net index target} {
  global block buffer_master dbu early_clock_lead
  lassign [[lindex $iterms 0] getAvgXY] found pin_x pin_y
  set buffer [odb::dbInst_create $block $buffer_master early_clock_buffer_$index]
  set early_net [odb::dbNet_create $block early_clock_$index]
  $early_net setSigType CLOCK
  [$buffer findITerm A] connect $tree_net
  [$buffer findITerm X] connect $early_net
  foreach iterm $iterms { $iterm connect $early_net }
  $buffer setLocation [expr {$pin_x - [$buffer_master getWidth] / 2}] [expr {$pin_y - 10 * $dbu}]
  $buffer setPlacementStatus PLACED
  estimate_parasitics -placement
  set measured -1e9
  foreach pin [get_pins -of_objects [get_nets early_clock_$index]] {
    set measured [expr {max($measured, [get_property $pin arrival_max_rise])}]
  }
  return [expr {$target + $early_clock_lead - $measured}]
}

proc detach_early {iterms index} {
  global block
  foreach iterm $iterms { $iterm disconnect }
  odb::dbInst_destroy [$block findInst early_clock_buffer_$index]
  odb::dbNet_destroy [$block findNet early_clock_$index]
}

# Hang each early instance's clock pins on the tree net whose predicted arrival at the pins lies early_clock_lead
# ahead of the instance's driving registers. The prediction is the net's arrival plus a buffer delay, corrected by
# what each attempt measured. After four attempts the best one stays.
set buffer_master [$db findMaster sg13g2_buf_8]
set index 0
set leads {}
dict for {inst iterms} $early_sinks {
  set target [expr {[driver_arrival [dict get $early_cells $inst]] - $early_clock_lead}]
  lassign [[lindex $iterms 0] getAvgXY] found pin_x pin_y
  set offset 0.15
  set tried {}
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    set best ""
    set best_error 1e9
    foreach {net driver} [ungated_tree_nets [dict get $early_ports $inst]] {
      if {[dict exists $tried [$net getName]]} continue
      lassign [$driver getLocation] x y
      set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
      if {$distance > 600} continue
      if {[catch {get_property [get_pins [$driver getName]/X] arrival_max_rise} arrival]} continue
      set predicted [expr {$arrival + $offset + 0.0002 * $distance}]
      if {abs($predicted - $target) < $best_error} {
        set best_error [expr {abs($predicted - $target)}]
        set best $net
      }
    }
    if {$best eq ""} break
    set lead [attach_early $inst $iterms $best $index $target]
    puts [format "Early clock %s from %s (%s): %.3f ns ahead of its earliest driver" [$inst getName] [$best getName] [dict get $early_ports $inst] $lead]
    dict set tried [$best getName] $lead
    if {abs($lead - $early_clock_lead) < 0.1} break
    detach_early $iterms $index
    set offset [expr {$offset + $early_clock_lead - $lead}]
  }
  if {![dict size $tried]} { error "no ungated tree net of [dict get $early_ports $inst] within 600 um of [$inst getName]" }
  if {abs($lead - $early_clock_lead) >= 0.1} {
    set best [lindex [lsort -real -index 1 [lmap {name value} $tried { list $name [expr {abs($value - $early_clock_lead)}] }]] 0 0]
    set lead [attach_early $inst $iterms [$block findNet $best] $index $target]
    puts [format "Early clock %s from %s, the closest: %.3f ns ahead of its earliest driver" [$inst getName] $best $lead]
  }
  lappend leads [format "%s %.3f" [$inst getName] $lead]
  incr index
}
if {[llength $leads]} { puts "early_clock_lead_ns: [join $leads {, }]" }
global_connect
detailed_placement
estimate_parasitics -placement
report_corners cts_attached

# Take out delay buffers ahead of the latest registers while any register's clock arrives more than
# clock_trim_limit after its clock's mean at the slow corner. The builder balances a clock gate's subtree with
# delay buffers from its own estimates, and on release 3.0's partition it left allocator 1's read gate 0.47 ns
# after the mean, where sign-off allows registers at ports 0.5 ns. The buffer nearest the register goes first.
proc latest_register {clock} {
  set arrivals {}
  foreach pin [get_pins -quiet [all_registers -clock $clock -clock_pins]] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival > -1e9} { lappend arrivals [list $pin $arrival] }
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap item $arrivals { lindex $item 1 }]] / [llength $arrivals]}]
  return [list {*}[lindex [lsort -real -decreasing -index 1 $arrivals] 0] $mean]
}

proc delay_buffers_above {pin} {
  set found {}
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {[string match delaybuf_* [$inst getName]]} { lappend found [$inst getName] }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] in {A CLK}} { set input $iterm }
    }
    if {$input eq ""} break
    set net [$input getNet]
  }
  return $found
}

if {[info exists clock_trim_limit]} {
  set removed 0
  foreach clock [lmap clock [all_clocks] { get_full_name $clock }] {
    while {1} {
      lassign [latest_register $clock] pin arrival mean
      if {$arrival - $mean <= $clock_trim_limit} break
      set buffers [delay_buffers_above $pin]
      if {![llength $buffers]} {
        puts [format "Clock trim: %s at %.3f ns, %.3f after the mean, has no delay buffer above it" [get_full_name $pin] $arrival \
          [expr {$arrival - $mean}]]
        break
      }
      puts [format "Clock trim: %s at %.3f ns, %.3f after the mean; removing %s" [get_full_name $pin] $arrival \
        [expr {$arrival - $mean}] \
        [lindex $buffers 0]]
      remove_buffers [get_cells [lindex $buffers 0]]
      estimate_parasitics -placement
      incr removed
    }
  }
  puts "clock_trim_removed: $removed"
  detailed_placement
  estimate_parasitics -placement
  report_corners cts_trimmed
}

# Repair setup and hold at both corners, then legalize
repair_timing -setup -hold -hold_margin $hold_margin -verbose
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_corners cts

# Stop on a register or macro clock pin slower than clock_slew_limit at the slow corner
set clock_slew [report_clock_network cts]
if {$clock_slew > $clock_slew_limit} {
  error [format "clock pin slew %.1f ps at the slow corner is over the limit of %.1f ps" [expr {$clock_slew * 1e3}] \
    [expr {$clock_slew_limit * 1e3}]]
}
report_worst_paths cts
report_clock_skew > $build/reports/cts_clock_skew.txt
save_stage 11_cts
