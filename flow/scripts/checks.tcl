# Flow checks

source $::env(FLOW_DIR)/scripts/load.tcl
read_db $build/$::env(STAGE_DB).odb
set failures 0

# Split a constraints file into its top-level commands: {first last} line numbers of each
proc file_commands {file} {
  set stream [open $file]
  set lines [split [read $stream] "\n"]
  close $stream
  set spans {}
  set command ""
  set first 1
  for {set number 1} {$number <= [llength $lines]} {incr number} {
    set text [lindex $lines $number-1]
    append command $text "\n"
    if {[string index $text end] eq "\\" || ![info complete $command]} continue
    lappend spans [list $first $number]
    set command ""
    set first [expr {$number + 1}]
  }
  return [list $lines $spans]
}

# Name the constraint that is being read: the innermost command of a constraints file, read or sourced, as file,
# line and text. A command inside a block is given alone when it stands on one line.
proc constraint_at {} {
  set inside 0
  set found {}
  for {set level 1} {$level < [info frame]} {incr level} {
    set frame [info frame $level]
    set owner [expr {[dict exists $frame proc] ? [dict get $frame proc] : ""}]
    if {$owner eq "::sta::read_sdc"} { set inside 1 }
    if {!$inside || $owner ni {"" ::sta::include_file}} continue
    if {[dict get $frame type] eq "source"} {
      set found [list [dict get $frame file] [dict get $frame line] 0]
    } elseif {[dict get $frame type] eq "eval" && $owner eq "::sta::include_file"} {
      set found [list [info script] $::sta::include_line [dict get $frame line]]
    }
  }
  if {![llength $found]} { return "[info script]:$::sta::include_line" }
  lassign $found file line offset
  lassign [file_commands $file] lines spans
  foreach span $spans {
    lassign $span first last
    if {$offset} {
      if {$last != $line} continue
      set line [expr {$first + $offset - 1}]
    } elseif {$line < $first || $line > $last} {
      continue
    }
    set text [string trim [lindex $lines $line-1]]
    set alone [expr {[info complete $text] && [string index $text end] ne "\\" &&
                     ($line == $first || [string index [lindex $lines $line-2] end] ne "\\")}]
    if {!$alone} {
      set text [join [lmap part [lrange $lines $first-1 $last-1] { string trim $part }] " "]
    }
    return "$file:$line: $text"
  }
  return "$file:$line"
}

# Read the constraints in the mode under test. OpenSTA only warns about a name that matches nothing and goes on, so
# note each warning with the constraint that gave it, and fail on every warning and error of the reading.
set ::env(SIGNOFF_MODE) $::env(CHECK_MODE)
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set sdc_file $project/sdc/$design.sdc
if {[info exists ::env(CHECK_SDC)]} { set sdc_file $::env(CHECK_SDC) }
puts "Reading $sdc_file in $::env(CHECK_MODE)"
set sdc_notes {}
foreach kind {warn error} {
  rename ::sta::sta_$kind ::sta::sta_${kind}_as_read
  proc ::sta::sta_$kind {id message} "
    lappend ::sdc_notes \[list $kind \$id \$message \[constraint_at\]\]
    ::sta::sta_${kind}_as_read \$id \$message
  "
}
utl::teeStringBegin
set read_failed [catch {read_sdc $sdc_file} read_error]
set sdc_log [utl::teeStringEnd]
foreach kind {warn error} {
  rename ::sta::sta_$kind {}
  rename ::sta::sta_${kind}_as_read ::sta::sta_$kind
}

foreach note $sdc_notes {
  lassign $note kind id message constraint
  if {[regexp {not found|no valid objects} $message]} {
    puts "FAIL constraint matches nothing: $constraint: $message"
  } else {
    puts "FAIL constraints: $constraint: STA-$id $message"
  }
  incr failures
}
set noted [lmap note $sdc_notes { lindex $note 2 }]
foreach line [split $sdc_log "\n"] {
  if {![regexp {^\[WARNING ([A-Z]+)-0*([0-9]+)\] (.*)$} $line -> tool id message]} continue
  if {$tool eq "STA" && $message in $noted} continue
  puts "FAIL constraints: warning while reading $sdc_file: [string trim $line]"
  incr failures
}
if {$read_failed} {
  puts "FAIL constraints: reading $sdc_file stopped: $read_error"
  incr failures
}
source $platform/setRC.tcl

# Check the constraints: every endpoint constrained, every register clocked, no loop. Input delays are left to
# sign-off's port check, since the top's asynchronous resets carry a bound instead of a delay in func.
puts "Checking constraints in $::env(CHECK_MODE)"
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks -no_output_delay \
  > $build/reports/check_setup_$::env(CHECK_MODE).txt
set findings [string trim [exec cat $build/reports/check_setup_$::env(CHECK_MODE).txt]]
if {$findings ne ""} {
  puts "FAIL constraints:\n$findings"
  incr failures
}

# Check the macros: inside the core, on the grid, fixed, and apart
puts "Checking macros"
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "FAIL macro $name lies outside the core"
    incr failures
  }
  if {[$box xMin] % 5 || [$box yMin] % 5} {
    puts "FAIL macro $name is off the manufacturing grid"
    incr failures
  }
  if {[$inst getPlacementStatus] ni {LOCKED FIRM}} {
    puts "FAIL macro $name is [$inst getPlacementStatus], not fixed"
    incr failures
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "FAIL macro $name overlaps [$other getName]"
      incr failures
    }
  }
  lappend macros $inst
}

# Check the supplies: every supply pin on its net, and each net's grid whole (cells too once legal)
puts "Checking supplies"
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      if {$unconnected < 10} { puts "FAIL [$inst getName]/[[$iterm getMTerm] getName] is not on $expected" }
      incr unconnected
    }
  }
}
incr failures $unconnected
set grid_scope [expr {$::env(STAGE_DB) eq "10_detail_place" ? {} : {-floorplanning}}]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_scope} message]} {
    puts "FAIL grid of $net: $message"
    incr failures
  }
}

if {$failures} {
  puts "Flow checks: $failures failures"
  exit 1
}
puts "Flow checks passed"
