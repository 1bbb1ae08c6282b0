# Worst slack at each port of one level, timed alone either with its own constraints or in the conditions in which
# flow/scripts/abstract.tcl writes its Liberty views (no driver at the inputs, no source latency, no derates).
# The difference tells how much better a view reads than the level's own timing.
#
# Environment: LEVEL (cfr_stage or cfr_top), NETLIST, SPEF, SDC, CELLS and SRAM_CORNER (Liberty corner names),
# STAGE_LIB (the partition's view, for cfr_top), PATH_DELAY (max or min), CONDITIONS (own or view), OUT,
# and THROUGH_PORT: a port whose worst path is also reported in full, with its clocks expanded.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $platform/lib/sg13g2_stdcell_$::env(CELLS).lib
foreach master {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_liberty $sram_dir/lib/${master}_$::env(SRAM_CORNER).lib
}
if {$::env(LEVEL) eq "cfr_top"} { read_liberty $::env(STAGE_LIB) }
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)
set divider [lindex [exec grep -m1 {^\*DIVIDER} $::env(SPEF)] 1]
sta::set_path_divider $divider
read_spef $::env(SPEF)
sta::set_path_divider /

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
set conditions $::env(CONDITIONS)
if {$conditions ni {own view}} { error "CONDITIONS must be own or view, not $conditions" }
if {$conditions eq "view"} { set ::abstract_view 1 }
read_sdc $::env(SDC)
if {$conditions eq "view"} {
  set_clock_latency -source 0 [all_clocks]
  foreach kind {cell_delay net_delay} {
    set_timing_derate -early 1.0 -$kind
    set_timing_derate -late 1.0 -$kind
  }
}

set path_delay $::env(PATH_DELAY)
set out [open $::env(OUT) w]
set ports 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in {clk ring_clk}} continue
  set direction [get_property $port direction]
  if {$direction eq "input"} {
    set ends [sta::find_timing_paths -from $port -path_delay $path_delay -group_path_count 1 -endpoint_path_count 1]
  } else {
    set ends [sta::find_timing_paths -to $port -path_delay $path_delay -group_path_count 1 -endpoint_path_count 1]
  }
  # A port may head paths in more than one group (clk and ring_clk): keep the worst
  set worst ""
  foreach end $ends {
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  if {$worst ne ""} {
    puts $out [format "%s %s %.3f" $name $direction $worst]
    incr ports
  }
}
close $out
puts "view margins: $::env(LEVEL) $conditions $path_delay: $ports ports timed"
if {!$ports} { error "no port was timed" }

if {[info exists ::env(THROUGH_PORT)] && $::env(THROUGH_PORT) ne ""} {
  report_checks -path_delay $path_delay -from [get_ports $::env(THROUGH_PORT)] -format full_clock_expanded \
    -fields {slew capacitance input_pin} -digits 3 > $::env(OUT).path
}
