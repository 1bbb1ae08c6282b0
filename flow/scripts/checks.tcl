# Flow checks

source $::env(FLOW_DIR)/scripts/load.tcl
read_db $build/$::env(STAGE_DB).odb
set failures 0

# Read the constraints in the mode under test, counting names that match nothing
set ::env(SIGNOFF_MODE) $::env(CHECK_MODE)
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set sdc_file $project/sdc/$design.sdc
if {[info exists ::env(CHECK_SDC)]} { set sdc_file $::env(CHECK_SDC) }
read_sdc $sdc_file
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
