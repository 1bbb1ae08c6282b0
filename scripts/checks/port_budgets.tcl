# Partition pins against the partition's port budgets

set level $::env(LEVEL)
set corner $::env(CHECK_CORNER)
set out_file $::env(CHECK_REPORT)
set stages {u_stage0 u_stage1 u_stage2 u_stage3}
set sram_masters {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set label "port budgets $level $corner"

# Read the corner's cells and SRAMs, and the netlists
set corner_libs {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $corner_libs $corner] cells sram_corner
read_liberty $platform/lib/$cells.lib
foreach master $sram_masters { read_liberty $sram_dir/lib/${master}_$sram_corner.lib }
read_verilog $::env(STAGE_NETLIST)
if {$level eq "cfr_top"} { read_verilog $::env(TOP_NETLIST) }
link_design $level

proc read_parasitics {file args} {
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $file] 1]
  sta::set_path_divider $divider
  read_spef {*}$args $file
  sta::set_path_divider /
}

# Read the parasitics and the level's own constraints in func, with the clocks propagated
if {$level eq "cfr_top"} {
  read_parasitics $::env(TOP_SPEF)
  foreach stage $stages { read_parasitics $::env(STAGE_SPEF) -path $stage }
} else {
  read_parasitics $::env(STAGE_SPEF)
}
set ::env(SIGNOFF_MODE) func
if {$::env(CLOCK_TREE_BUILT)} { set ::clock_tree_built 1 }
read_sdc $::env(CHECK_SDC)
puts "$label: read $::env(CHECK_SDC) in func"

# Give each copy the partition's crossing bounds, as the flat timing check does
if {$level eq "cfr_top"} {
  foreach stage $stages {
    set sync_first_stages [get_pins $stage/*sync.meta*/D]
    set ring_held [get_cells $stage/*.slot_word*]
    set clk_held [get_cells [list $stage/*.response_code* $stage/*.response_data*]]
    if {![llength $sync_first_stages] || ![llength $ring_held] || ![llength $clk_held]} {
      error "no crossing registers found in $stage"
    }
    set_max_delay -ignore_clock_latency 8.138 -to $sync_first_stages
    set_false_path -hold -to $sync_first_stages
    set_max_delay -ignore_clock_latency 8.138 -from $ring_held -to [get_clocks clk]
    set_false_path -hold -from $ring_held -to [get_clocks clk]
    set_max_delay -ignore_clock_latency 8.138 -from $clk_held -to [get_clocks ring_clk]
    set_false_path -hold -from $clk_held -to [get_clocks ring_clk]
  }
}

# Mean clock arrival of each clock at the registers of a copy (or of the partition alone), as sign-off's
# at_mean_arrival counts it: each register's active edge midway between early and late, SRAMs left out
set latencies [::clock_arrival::latencies $sram_masters]
proc mean_arrival {latencies clock prefix} {
  if {!$::env(CLOCK_TREE_BUILT)} { return {0.0 0} }
  set times {}
  dict for {pin corners} [dict get $latencies $clock] {
    if {$prefix ne "" && ![string match $prefix/* [sta::get_full_name $pin]]} continue
    lappend times {*}[dict values $corners]
  }
  if {![llength $times]} { error "no register of $clock under '$prefix'" }
  return [list [sta::time_sta_ui [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]] [llength $times]]
}

proc ns {value} { return [format %.4f $value] }

# Worst figures of a pin over both edges: arrival and slew late and early, and the required times from the slacks
proc figures {pin} {
  set found {}
  foreach side {max min} pick {max min} {
    set arrivals {}
    set requireds {}
    set slews {}
    foreach edge {rise fall} {
      set arrival [get_property $pin arrival_${side}_$edge]
      set slack [get_property $pin slack_${side}_$edge]
      lappend slews [get_property $pin slew_${side}_$edge]
      if {$arrival eq "" || abs($arrival) > 1e6} continue
      lappend arrivals $arrival
      if {$slack eq "" || abs($slack) > 1e6} continue
      lappend requireds [expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}]
    }
    dict set found arrival_$side [expr {[llength $arrivals] ? [ns [tcl::mathfunc::$pick {*}$arrivals]] : "-"}]
    set tight [expr {$side eq "max" ? "min" : "max"}]
    dict set found required_$side [expr {[llength $requireds] ? [ns [tcl::mathfunc::$tight {*}$requireds]] : "-"}]
    dict set found slew_$side [ns [tcl::mathfunc::$pick {*}$slews]]
  }
  return $found
}

# The point inside the partition that stands for a port: the output of the first cell behind an input, or the
# input of the cell that drives an output, so that the driver, the slew and the load at the pin all count
set registers {}
foreach cell [all_registers -cells] { dict set registers [get_full_name $cell] 1 }
proc inner_points {port_net direction} {
  set points {}
  if {$direction eq "input"} {
    foreach load [sta::net_load_pins $port_net] {
      if {[$load is_top_level_port]} continue
      set inst [$load instance]
      set outputs [get_pins -quiet -of_objects [get_cells [get_full_name $inst]] -filter "direction == output"]
      if {[llength $outputs] == 1 && ![dict exists $::registers [get_full_name $inst]]} {
        lappend points [list [get_full_name $load] [get_full_name [lindex $outputs 0]]]
      } else {
        lappend points [list [get_full_name $load] [get_full_name $load]]
      }
    }
  } else {
    foreach driver [sta::net_driver_pins $port_net] {
      if {[$driver is_top_level_port]} continue
      set inst [$driver instance]
      set inputs [get_pins -quiet -of_objects [get_cells [get_full_name $inst]] -filter "direction == input"]
      if {[llength $inputs] == 1 && ![dict exists $::registers [get_full_name $inst]]} {
        lappend points [list [get_full_name $driver] [get_full_name [lindex $inputs 0]]]
      } else {
        lappend points [list [get_full_name $driver] [get_full_name $driver]]
      }
    }
  }
  return $points
}

set out [open $out_file w]
set scene [sta::cmd_scene]

if {$level eq "cfr_stage"} {
  # The partition alone: where each port's budget puts its inner points, and the budgets as read
  write_sdc -no_timestamp $out_file.sdc
  foreach clock {clk ring_clk} {
    lassign [mean_arrival $latencies $clock ""] mean count
    if {abs($mean - [mean_clock_arrival $clock]) > 0.001} {
      error "the mean arrival of $clock reads $mean ns here and [mean_clock_arrival $clock] ns in sign-off's procedure"
    }
    puts $out "reference $clock [ns $mean] $count"
  }
  set ports 0
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in {clk ring_clk}} continue
    set direction [get_property $port direction]
    set net [sta::find_net $name]
    if {$net eq "NULL"} { error "port $name has no net of its name" }
    set cap [ns [expr {[$net capacitance $scene max] * 1e12}]]
    set points [inner_points $net $direction]
    if {![llength $points]} { puts $out "port $name $direction - - unloaded" }
    foreach point $points {
      lassign $point edge inner
      set edge_figures [figures [sta::find_pin $edge]]
      puts $out [join [list port $name $direction $edge $inner cap_pf $cap \
        edge_slew_max [dict get $edge_figures slew_max] edge_arrival_max [dict get $edge_figures arrival_max] \
        edge_arrival_min [dict get $edge_figures arrival_min] {*}[figures [sta::find_pin $inner]]] " "]
    }
    incr ports
  }
  puts "$label: $ports ports written"
} else {
  # The top with its partitions flat: the same inner points of every copy
  foreach clock {clk ring_clk} {
    set times {}
    if {$::env(CLOCK_TREE_BUILT)} {
      dict for {pin corners} [dict get $latencies $clock] {
        if {![string match u_stage*/* [sta::get_full_name $pin]]} { lappend times {*}[dict values $corners] }
      }
    }
    set mean [expr {[llength $times] ? [sta::time_sta_ui [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]] : 0.0}]
    puts $out "reference top $clock [ns $mean] [llength $times]"
    foreach stage $stages {
      lassign [mean_arrival $latencies $clock $stage] mean count
      puts $out "reference $stage $clock [ns $mean] $count"
    }
  }
  set stream [open $::env(STAGE_POINTS)]
  set points {}
  foreach line [split [read $stream] "\n"] {
    if {[lindex [split $line " "] 0] eq "port"} { lappend points [split $line " "] }
  }
  close $stream
  if {![llength $points]} { error "no port in $::env(STAGE_POINTS)" }
  set timed 0
  foreach stage $stages {
    foreach line $points {
      lassign $line - name direction edge inner
      if {$edge eq "-"} continue
      set edge_pin [sta::find_pin $stage/$edge]
      set inner_pin [sta::find_pin $stage/$inner]
      if {$edge_pin eq "NULL" || $inner_pin eq "NULL"} {
        puts $out [join [list missing $stage $name $edge $inner] " "]
        continue
      }

      # The top's side of the pin: the driver of an input and its cell, and the load beyond the partition's edge
      set net [$edge_pin net]
      set drivers {}
      foreach driver [sta::net_driver_pins $net] {
        if {[$driver is_top_level_port]} {
          lappend drivers "[get_full_name $driver]:port"
        } elseif {![string match $stage/* [get_full_name $driver]]} {
          set cell [get_property [get_cells [get_full_name [$driver instance]]] ref_name]
          lappend drivers "[get_full_name $driver]:$cell"
        }
      }
      if {![llength $drivers]} { set drivers - }
      set cap [ns [expr {[$net capacitance $scene max] * 1e12}]]
      set constant [sta::pin_sim_logic_value $edge_pin]
      set edge_figures [figures $edge_pin]
      puts $out [join [list pin $stage $name $direction $edge $inner cap_pf $cap driver [join $drivers ,] \
        constant [expr {$constant in {0 1} ? $constant : "-"}] edge_slew_max [dict get $edge_figures slew_max] \
        edge_arrival_max [dict get $edge_figures arrival_max] edge_arrival_min [dict get $edge_figures arrival_min] \
        {*}[figures $inner_pin]] " "]
      incr timed
    }
  }
  puts "$label: $timed partition pins written"
}
close $out
puts "$label: PASS"
