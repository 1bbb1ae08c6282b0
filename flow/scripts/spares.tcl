# Spare cell stage
#
# After global placement and scan stitching, before detailed placement: put groups of spare gates on the grid of
# flow/scripts/spare_grid.tcl, every input tied low through the group's own tie cells and every output open. The cells
# are fixed, kept from repair, resizing and removal (dont_touch, as their tie nets are), and hold no flop, so that
# scan, the clock tree and the constraints are unchanged. Detailed placement then legalizes the logic around them.

source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/$design/settings.tcl
source $::env(FLOW_DIR)/scripts/spare_grid.tcl
load_stage 8_scan_stitch

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Masters and the group's width
set masters [dict create]
foreach kind [spare_order] {
  set name [expr {[string match tie* $kind] ? $spare_tie_master : [dict get $spare_masters $kind]}]
  set master [$db findMaster $name]
  if {$master eq "NULL"} { error "spare master $name is not in the library" }
  dict set masters $kind $master
}
set group_width 0
foreach kind [spare_order] { incr group_width [[dict get $masters $kind] getWidth] }

# Row segments as {xl yl xh yh site_width x_origin orientation}, and the boxes that a group must not overlap: macros and their halos
set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend segments [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$row getSite] getWidth] \
    [lindex [$row getOrigin] 0] [$row getOrient]]
}
set halo [expr {round($macro_halo * $dbu)}]
set taken {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend taken [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

proc overlaps {box boxes} {
  lassign $box xl yl xh yh
  foreach other $boxes {
    lassign $other oxl oyl oxh oyh
    if {$xl < $oxh && $xh > $oxl && $yl < $oyh && $yh > $oyl} { return 1 }
  }
  return 0
}

# The free place nearest a grid point: the rows in order of distance from it, and in each row the site-aligned start
# nearest the point, stepping out one site at a time up to the group's own width on each side
proc group_place {x y} {
  global segments taken group_width
  set by_distance [lsort -real -index 0 [lmap segment $segments {
    lassign $segment xl yl xh yh
    list [expr {abs(($yl + $yh) / 2.0 - $y)}] $segment
  }]]
  foreach entry $by_distance {
    lassign [lindex $entry 1] xl yl xh yh site origin orient
    set start [expr {$origin + round(($x - $group_width / 2.0 - $origin) / double($site)) * $site}]
    for {set step 0} {$step <= $group_width / $site} {incr step} {
      foreach candidate [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
        if {$candidate < $xl || $candidate + $group_width > $xh} continue
        set box [list $candidate $yl [expr {$candidate + $group_width}] $yh]
        if {![overlaps $box $taken]} { return [concat $box $orient] }
      }
    }
  }
  error "no free place for a spare group near [expr {$x / 1000.0}] [expr {$y / 1000.0}] um"
}

# Create, tie and place each group
set points [spare_points $spare_grid $macro_halo]
set gates 0
set ties 0
foreach point $points {
  lassign $point group x y
  lassign [group_place $x $y] gx gy gxh gyh orient
  lappend taken [list $gx $gy $gxh $gyh]
  set tie_nets [dict create]
  foreach {tie kinds} $spare_ties {
    set inst [odb::dbInst_create $block [dict get $masters $tie] ${group}_$tie]
    set net [odb::dbNet_create $block ${group}_${tie}_lo]
    [$inst findITerm $spare_tie_pin] connect $net
    foreach kind $kinds { dict set tie_nets $kind $net }
    incr ties
  }
  set cursor $gx
  foreach kind [spare_order] {
    if {[string match tie* $kind]} {
      set inst [$block findInst ${group}_$kind]
    } else {
      set inst [odb::dbInst_create $block [dict get $masters $kind] ${group}_$kind]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect [dict get $tie_nets $kind] }
      }
      incr gates
    }
    $inst setOrient $orient
    $inst setLocation $cursor $gy
    $inst setPlacementStatus FIRM
    incr cursor [[$inst getMaster] getWidth]
  }
}

# Join the supplies before dont_touch, which global_connect then skips
global_connect
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} { $net setDoNotTouch 1 }
}

# Count the spares against the level's logic cells (all but the macros, spares, fill and tie cells)
set logic 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match spare_* [$inst getName]] || [string match *tie* $name]} continue
  incr logic
}
set report [open $build/reports/spare_cells.txt w]
puts $report "groups [llength $points]"
puts $report "spare_gates $gates"
puts $report "spare_ties $ties"
puts $report "logic_cells $logic"
puts $report [format "spare_pct %.2f" [expr {100.0 * $gates / $logic}]]
close $report
puts "spare_cells: [exec cat $build/reports/spare_cells.txt]"

report_placement spares
save_stage 9_spares
