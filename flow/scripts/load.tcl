# Session setup for the flow stages

set design $::env(DESIGN)
set build $::env(BUILD_DIR)
set project $::env(PROJECT_DIR)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
set abstract_dir $project/build/flow/cfr_stage/abstract

set_thread_count $::env(NUM_CORES)

# Keep the logs readable: global_connect warns once for each spare cell, whose supplies the spare stage joined
suppress_message ODB 383

# Read timing views, slow and fast unless a session asks for one corner
set corners {slow fast}
if {[info exists ::env(CORNERS)]} { set corners $::env(CORNERS) }
set corner_libs {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
  typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
}
define_corners {*}$corners
foreach corner $corners {
  lassign [dict get $corner_libs $corner] cells sram_corner
  read_liberty -corner $corner $platform/lib/$cells.lib
  foreach master $sram_masters { read_liberty -corner $corner $sram_dir/lib/${master}_$sram_corner.lib }
  if {$design eq "cfr_top"} { read_liberty -corner $corner $abstract_dir/cfr_stage_$corner.lib }
}

# Wire capacitance at each corner over the extraction rules, which are nominal. Sign-off's SPEF carries the rules'
# capacitance times 1.12 at the slow corner and 0.88 at the fast one, so the estimates and the final SPEF take the same.
set capacitance_scale {slow 1.12 fast 0.88 typ 1.0}

# Read the database of the previous stage, or the physical views for the first one
proc read_physical {} {
  global platform sram_dir sram_masters design abstract_dir
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach master $sram_masters { read_lef $sram_dir/lef/$master.lef }
  if {$design eq "cfr_top"} { read_lef $abstract_dir/cfr_stage.lef }
}

proc read_constraints {} {
  global project design platform corners capacitance_scale

  # Keep the platform's exclusions, less sg13g2_slgcp_1, which the RTL instantiates in cfr_clock_gate
  set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

  set ::env(SIGNOFF_MODE) flow
  read_sdc $project/sdc/$design.sdc

  # Estimate wires with the platform's layer values, their capacitance scaled at each corner
  set rc_lines [lsearch -all -inline -regexp [split [exec cat $platform/setRC.tcl] \n] {^set_(layer|wire)_rc }]
  if {![llength $rc_lines]} { error "read_constraints: no layer values in $platform/setRC.tcl" }
  foreach corner $corners {
    foreach line $rc_lines {
      if {[regexp {^(.* -capacitance )(\S+)(.*)$} $line -> head capacitance tail]} {
        set line "$head[expr {$capacitance * [dict get $capacitance_scale $corner]}]$tail"
      }
      {*}$line -corner $corner
    }
  }
}

# Read an extracted SPEF at each corner through a copy whose C_UNIT carries the corner's scale, as sign-off does. The
# SDC is then read again, because it picks the port budgets' reference register on the parasitics it finds (picked on
# bare pins, release 2.0's partition counted from one 0.06 ns early), and the SPEF once more, because a load set after
# the SDC's arrival query is timed wrongly until the parasitics are read again.
proc read_corner_spef {spef} {
  global corners capacitance_scale
  set file [open $spef]
  set text [read $file]
  close $file
  if {![regexp {\*C_UNIT ([0-9.]+) (\S+)} $text -> unit unit_name]} { error "read_corner_spef: $spef has no C_UNIT" }
  set copies {}
  foreach corner $corners {
    set copy [file rootname $spef]_$corner.spef
    set file [open $copy w]
    set scaled [expr {$unit * [dict get $capacitance_scale $corner]}]
    puts -nonewline $file [regsub {\*C_UNIT [^\n]*} $text "*C_UNIT $scaled $unit_name"]
    close $file
    dict set copies $corner $copy
  }
  dict for {corner copy} $copies { read_spef -corner $corner $copy }
  read_constraints
  dict for {corner copy} $copies { read_spef -corner $corner $copy }
  file delete {*}[dict values $copies]
}

proc load_stage {name} {
  global build
  read_db $build/$name.odb
  read_constraints
}

proc save_stage {name} {
  global build
  write_db $build/$name.odb
  puts "Saved $build/$name.odb"
}

# Report slow-corner setup and the utilization after a placement step
proc report_placement {label} {
  global build
  estimate_parasitics -placement
  set wns [sta::worst_slack_cmd max]
  set tns [sta::total_negative_slack_cmd max]
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / 1e6}]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + double([$master getWidth]) * [$master getHeight] / 1e6}]
  }
  set report [open $build/reports/$label.txt w]
  puts $report [format "wns_ns %.3f" [expr {$wns * 1e9}]]
  puts $report [format "tns_ns %.3f" [expr {$tns * 1e9}]]
  puts $report [format "utilization_pct %.2f" [expr {100.0 * $used / $core_area}]]
  puts $report [format "instances %d" [llength [$block getInsts]]]
  close $report
  puts "$label: [exec cat $build/reports/$label.txt]"
}

# Area of an instance in um2 as placement will hold it, a flop at its scan size
proc placed_area {inst} {
  set scan_twin {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
                 sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2}
  set master [$inst getMaster]
  if {[dict exists $scan_twin [$master getName]]} {
    set master [[ord::get_db] findMaster [dict get $scan_twin [$master getName]]]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Area that placement will hold, in um2: cells with flops at their scan size, and macros
proc placeable_area {} {
  set block [ord::get_db_block]
  set cells 0.0
  set flops 0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match sg13g2_df* [$master getName]]} { incr flops }
    if {[$master isBlock]} {
      set macros [expr {$macros + [placed_area $inst]}]
    } else {
      set cells [expr {$cells + [placed_area $inst]}]
    }
  }
  return [dict create cells $cells macros $macros flops $flops instances [llength [$block getInsts]]]
}

# Snap a length in um down to a multiple of a step
proc snap {length step} {
  return [expr {floor($length / $step + 1e-6) * $step}]
}
