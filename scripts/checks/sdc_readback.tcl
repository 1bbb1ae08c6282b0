# Plain SDC read-back

proc fail {message} {
  puts "FAIL $::label: $message"
  exit 1
}

proc slurp {file} {
  if {[catch {open $file} channel]} { fail "cannot read $file" }
  set text [read $channel]
  close $channel
  return $text
}

set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : ""}]
set label "sdc readback $mode"
if {$mode ni {func shift}} { fail "MODE must be func or shift" }
foreach name {DESIGN CHECK_DB CHECK_SPEF PLAIN_SDC OUT FLOW_HOME PDK_ROOT} {
  if {![info exists ::env($name)]} { fail "no $name given" }
}
set design $::env(DESIGN)
set out $::env(OUT)
set project [file normalize [file dirname [info script]]/../..]
if {[info exists ::env(PROJECT_DIR)]} { set project $::env(PROJECT_DIR) }
set sdc_files [dict create own $project/sdc/$design.sdc plain $::env(PLAIN_SDC)]

# Time one reading, in the session that the comparison below starts
if {[info exists ::env(READING)]} {
  set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
  set abstract_dir $project/build/flow/cfr_stage/abstract
  if {[info exists ::env(ABSTRACT_DIR)]} { set abstract_dir $::env(ABSTRACT_DIR) }

  # Read the slow and fast corners as the flow does
  define_corners slow fast
  foreach {corner cells sram_corner} {slow slow_1p08V_125C slow_1p08V_125C fast fast_1p32V_m40C fast_1p32V_m55C} {
    read_liberty -corner $corner $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cells.lib
    foreach master {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
      read_liberty -corner $corner $sram_dir/lib/${master}_$sram_corner.lib
    }
    if {$design eq "cfr_top"} { read_liberty -corner $corner $abstract_dir/cfr_stage_$corner.lib }
  }

  # Read the layout, then the constraints as the abstract script does
  read_db $::env(CHECK_DB)
  if {[[ord::get_db_block] getName] ne $design} { fail "$::env(CHECK_DB) does not hold $design" }
  read_spef $::env(CHECK_SPEF)
  set ::clock_tree_built 1
  set ::env(SIGNOFF_MODE) $mode
  set reading $::env(READING)
  puts "$label: session [pid] reads the $reading constraints [dict get $sdc_files $reading]"
  read_sdc [dict get $sdc_files $reading]

  # Report the three worst endpoints of each path group and every negative one
  set base $out/${design}_${mode}_$reading
  check_setup -verbose -unconstrained_endpoints > $base.unconstrained
  foreach corner {slow fast} {
    foreach side {max min} {
      set options [list -path_delay $side -corner $corner -endpoint_path_count 1 -unique_paths_to_endpoint \
        -format end -digits 4]
      report_checks {*}$options -group_path_count 3 > ${base}_${corner}_$side.worst
      report_checks {*}$options -group_path_count 1000000 -slack_max 0 > ${base}_${corner}_$side.negative
    }
  }
  exit
}

# Read one report into a dict of path group to {endpoint slack} pairs, worst first
proc read_report {file} {
  set groups [dict create]
  set group ""
  set endpoint_line {^(.+) \(.+?\)\s+\S+\s+\S+\s+(-?[0-9.]+) \((MET|VIOLATED)\)$}
  set skipped {^(\s*|\s+Required\s+Actual|Endpoint\s+Delay\s+Delay\s+Slack|-+|No paths found\.|\[WARNING STA-\d+\] .*)$}
  foreach line [split [slurp $file] "\n"] {
    if {[regexp {^(max|min)_delay/(setup|hold) group (.+)$} $line -> side check group]} {
      dict set groups $group {}
    } elseif {$group ne "" && [regexp $endpoint_line $line -> endpoint slack]} {
      dict lappend groups $group [list $endpoint $slack]
    } elseif {![regexp $skipped $line]} {
      fail "unread line in $file: $line"
    }
  }
  return $groups
}

# Check the inputs: a database, its parasitics and two different constraint files
foreach file [list $::env(CHECK_DB) $::env(CHECK_SPEF) {*}[dict values $sdc_files]] {
  if {![file isfile $file] || [file size $file] == 0} { fail "$file is missing or empty" }
}
if {[slurp [dict get $sdc_files own]] eq [slurp [dict get $sdc_files plain]]} {
  fail "the plain SDC is a copy of the level's own"
}
file mkdir $out

# Run each reading in its own session, because OpenSTA holds one set of constraints a session
set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
foreach reading {own plain} {
  puts "$label: timing $design with the $reading constraints"
  set ::env(READING) $reading
  set log $out/${design}_${mode}_$reading.log
  file delete {*}[glob -nocomplain $out/${design}_${mode}_$reading*]
  if {[catch {exec openroad -no_init -no_splash -threads $threads -exit [file normalize [info script]] > $log 2>@1}]} {
    fail "the $reading session failed: [lindex [split [string trim [slurp $log]] \n] end]"
  }
  set text [slurp $log]
  if {[regexp -line {^.*(WARNING|ERROR) STA-[0-9]+\].*$} $text line]} {
    fail "the $reading constraints did not read cleanly: $line"
  }
  if {![regexp -line "session (\\d+) reads the $reading constraints (\\S+)$" $text -> session($reading) file]} {
    fail "no reading line in $log"
  }
  puts "$label: session $session($reading) read $file"

  # The level's own constraints time the design in at_mean_arrival before the clock crossing bounds are set, so
  # OpenSTA keeps warning in every report that clk and ring_clk have no common period. Note such warnings only.
  set reports [join [lmap file [glob -nocomplain $out/${design}_${mode}_${reading}_*] { slurp $file }]]
  foreach warning [lsort -unique [regexp -all -inline -line {^\[WARNING STA-\d+\] .*$} $reports]] {
    puts "$label: the $reading reports warn $warning"
  }
}
unset ::env(READING)
if {$session(own) == $session(plain)} { fail "both readings ran in session $session(own)" }

# Compare item by item
set items 0
set differences 0
proc compare {item own plain} {
  incr ::items
  set same [expr {$own eq $plain}]
  puts [expr {$same ? "$::label: $item $own, same in both" : "$::label: DIFFERS $item: own $own, plain $plain"}]
  incr ::differences [expr {!$same}]
}

foreach reading {own plain} {
  set text [string trim [slurp $out/${design}_${mode}_$reading.unconstrained]]
  set unconstrained($reading) 0
  if {$text ne "" && ![regexp {There (?:is|are) (\d+) unconstrained endpoints?\.} $text -> unconstrained($reading)]} {
    fail "unread unconstrained endpoint report of the $reading reading"
  }
}
compare "unconstrained endpoints" $unconstrained(own) $unconstrained(plain)

foreach corner {slow fast} {
  foreach {side check} {max setup min hold} {
    foreach reading {own plain} {
      set stem $out/${design}_${mode}_${reading}_${corner}_$side
      set worst($reading) [read_report $stem.worst]
      if {![dict size $worst($reading)]} { fail "no $check path at $corner in the $reading reading" }
      set wns($reading) [tcl::mathfunc::min {*}[lmap ends [dict values $worst($reading)] { lindex $ends 0 1 }]]
      set negative {}
      foreach ends [dict values [read_report $stem.negative]] {
        foreach end $ends { if {[lindex $end 1] < 0} { lappend negative [lindex $end 0] } }
      }
      set violations($reading) [llength [lsort -unique $negative]]
    }
    compare "$corner $check worst slack (ns)" $wns(own) $wns(plain)
    compare "$corner $check endpoints with negative slack" $violations(own) $violations(plain)
    foreach group [lsort -unique [concat [dict keys $worst(own)] [dict keys $worst(plain)]]] {
      set own [expr {[dict exists $worst(own) $group] ? [dict get $worst(own) $group] : {}}]
      set plain [expr {[dict exists $worst(plain) $group] ? [dict get $worst(plain) $group] : {}}]
      for {set rank 0} {$rank < max([llength $own], [llength $plain])} {incr rank} {
        set item "$corner $check group '$group' endpoint [expr {$rank + 1}]"
        compare $item [join [lindex $own $rank]] [join [lindex $plain $rank]]
      }
    }
  }
}

set verdict [expr {$differences ? "FAIL" : "PASS"}]
puts "$verdict $label: $design, $differences of $items items differ between the own and the plain constraints"
exit [expr {$differences > 0}]
