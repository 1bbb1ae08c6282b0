# Flat timing of cfr_top with its four partitions

set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set report_file $::env(CHECK_REPORT)
set stages {u_stage0 u_stage1 u_stage2 u_stage3}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set label "flat timing $mode $corner"

# Read the corner's cells and SRAMs, and both netlists
set corner_libs {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $corner_libs $corner] cells sram_corner
read_liberty $platform/lib/$cells.lib
foreach master {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_liberty $sram_dir/lib/${master}_$sram_corner.lib
}
read_verilog $::env(STAGE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design cfr_top
puts "$label: linked cfr_top with [llength $stages] copies of cfr_stage, [llength [get_cells -hierarchical *]] instances"

# Read the top's parasitics, then the partition's for each copy
proc read_parasitics {file args} {
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $file] 1]
  sta::set_path_divider $divider
  read_spef {*}$args $file
  sta::set_path_divider /
}
read_parasitics $::env(TOP_SPEF)
foreach stage $stages { read_parasitics $::env(STAGE_SPEF) -path $stage }
puts "$label: parasitics $::env(CHECK_PARASITICS_NOTE)"

# Read the top's constraints in the mode under test
set ::env(SIGNOFF_MODE) $mode
if {$::env(CLOCK_TREE_BUILT)} {
  set ::clock_tree_built 1
  puts "$label: clocks propagated through the built trees"
} else {
  puts "$label: no clock tree built yet, so clocks are ideal"
}
read_sdc $::env(CHECK_SDC)

# The top's SDC names only its own crossings, so give each copy the partition's crossing bounds, as its SDC writes
# them: one clk period into each synchroniser and on the held fields, with no hold check across the clocks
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

# Every driver with a load must carry parasitics; outputs that drive nothing (the delay line's port A DOUT) have none
report_parasitic_annotation -report_unannotated > $report_file.annotation
set lines [split [string trim [exec cat $report_file.annotation]] "\n"]
if {![regexp {^Found (\d+) unannotated drivers} [lindex $lines 0] -> listed]} {
  error "unread parasitic annotation report: [lindex $lines 0]"
}
set unannotated 0
foreach line [lrange $lines 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set pin [get_pins -quiet $name]
  if {![llength $pin]} { set pin [get_ports -quiet $name] }
  if {![llength $pin]} { error "unannotated driver $name not found" }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    puts "$label: no parasitics on the net of $name"
    incr unannotated
  }
}
puts "$label: $listed drivers without parasitics, $unannotated of them with loads"
if {$unannotated} { error "$unannotated drivers with loads have no parasitics" }

# Worst slack over all paths and over the paths of each top-level bus
proc worst {side args} {
  set ends [sta::find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -unique_paths_to_endpoint {*}$args]
  set result ""
  set ::worst_endpoint ""
  foreach end $ends {
    set slack [sta::time_sta_ui [$end slack]]
    if {$result eq "" || $slack < $result} {
      set result $slack
      set ::worst_endpoint [sta::get_full_name [[$end vertex] pin]]
    }
  }
  return $result
}
proc pins {patterns} {
  set found {}
  foreach pattern $patterns { lappend found {*}[get_pins -quiet $pattern] }
  return $found
}
set buses [dict create \
  sample_chain [pins {u_stage*/smp_in_* u_stage*/smp_out_*}] \
  observation [pins {u_stage*/obs_in* u_stage*/obs_out*}] \
  ring [pins {u_stage*/ring_in_* u_stage*/ring_out_*}] \
  events [pins {u_stage*/evt_*}]]

set report [open $report_file w]
set failures 0
foreach {side check} {max setup min hold} {
  set slack [worst $side]
  if {$slack eq ""} { error "no $check path found" }
  puts $report [format "all %s %.3f %s" $check $slack $worst_endpoint]
  puts [format "%s: worst %s slack %+.3f ns at %s" $label $check $slack $worst_endpoint]
  if {$slack < 0} {
    puts [format "FAIL %s: %s slack %.3f ns is negative" $label $check $slack]
    incr failures
  }
  dict for {bus through} $buses {
    if {![llength $through]} { error "no partition pins of the $bus bus found" }
    set slack [worst $side -through $through]
    if {$slack eq ""} { error "no $check path through the $bus bus" }
    puts $report [format "%s %s %.3f" $bus $check $slack]
    puts [format "%s:   %-12s %s %+.3f ns" $label $bus $check $slack]
  }
}

# Worst paths through the nets of a change, when CHECK_THROUGH names them (net patterns in every partition copy)
if {[info exists ::env(CHECK_THROUGH)] && $::env(CHECK_THROUGH) ne ""} {
  set nets {}
  foreach pattern $::env(CHECK_THROUGH) {
    foreach stage $stages { lappend nets {*}[get_nets -quiet $stage/$pattern] }
  }
  if {![llength $nets]} { error "no net matches $::env(CHECK_THROUGH)" }
  foreach {side check} {max setup min hold} {
    set slack [worst $side -through $nets]
    if {$slack eq ""} { error "no $check path through $::env(CHECK_THROUGH)" }
    puts $report [format "through %s %.3f %s" $check $slack $worst_endpoint]
    puts [format "%s: worst %s slack through %s %+.3f ns at %s" $label $check $::env(CHECK_THROUGH) $slack $worst_endpoint]
    report_checks -path_delay $side -through $nets -fields {slew capacitance} -digits 3 > $report_file.through_$check
  }
}
puts $report "unannotated $unannotated"
close $report

# Keep the worst paths for the reader
report_checks -path_delay max -sort_by_slack -group_path_count 10 -fields {slew capacitance} -digits 3 > $report_file.setup_paths
report_checks -path_delay min -sort_by_slack -group_path_count 10 -fields {slew capacitance} -digits 3 > $report_file.hold_paths
if {$failures} { puts "FAIL $label: $failures negative checks" } else { puts "$label: PASS" }
exit $failures
