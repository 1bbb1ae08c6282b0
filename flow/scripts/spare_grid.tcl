# Spare cell grid, shared by the spare stage and the floorplan check
#
# Each group holds one cell of each master in spare_masters, abutted in one row, with two tie-low cells that hold
# every input: the first ties the first four cells' inputs (6 pins), the second the last three (8 pins), within the
# kit's fanout limit of 8. Groups stand at the centres of a regular grid over each region that holds logic, as the
# specification's size section derives. Every instance and net is named spare_<region>_<column>_<row>_<kind>.

set spare_masters {
  inv sg13g2_inv_2
  buf sg13g2_buf_2
  nand2 sg13g2_nand2_1
  nor2 sg13g2_nor2_1
  xor2 sg13g2_xor2_1
  mux2 sg13g2_mux2_1
  ao21 sg13g2_a21o_1
}
set spare_tie_master sg13g2_tielo
set spare_tie_pin L_LO
# Farthest that a group may stand from its grid point, in um, where a macro's halo or another group is in the way
set spare_tolerance 30.0

# Kinds whose inputs each tie holds, in the group's order from west to east
set spare_ties {tie0 {inv buf nand2 nor2} tie1 {xor2 mux2 ao21}}

# Regions that hold logic, as {xl yl xh yh} in database units, from the core and the macros with their halos:
#   band   below the macros across the core (a partition's logic band under its SRAMs)
#   west   west of the macros, the core's full height (the top's west zone)
#   east   east of the macros (the top's east zone)
#   strip  below the macros, between the westmost and eastmost macro (the top's south strip)
proc spare_region {name halo_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set halo [expr {round($halo_um * $dbu)}]
  set xl {}
  set yl {}
  set xh {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend xl [$box xMin]
    lappend yl [$box yMin]
    lappend xh [$box xMax]
  }
  if {![llength $xl]} { error "spare region $name: the level has no macros" }
  set macro_xl [tcl::mathfunc::min {*}$xl]
  set macro_yl [tcl::mathfunc::min {*}$yl]
  set macro_xh [tcl::mathfunc::max {*}$xh]
  switch $name {
    band  { return [list [$core xMin] [$core yMin] [$core xMax] [expr {$macro_yl - $halo}]] }
    west  { return [list [$core xMin] [$core yMin] [expr {$macro_xl - $halo}] [$core yMax]] }
    east  { return [list [expr {$macro_xh + $halo}] [$core yMin] [$core xMax] [$core yMax]] }
    strip { return [list $macro_xl [$core yMin] $macro_xh [expr {$macro_yl - $halo}]] }
    default { error "unknown spare region $name" }
  }
}

# Grid points as a list of {group_name x y}, in database units, from a grid setting {region {columns rows} ...}
proc spare_points {grid halo_um} {
  set points {}
  foreach {region size} $grid {
    lassign $size columns rows
    lassign [spare_region $region $halo_um] xl yl xh yh
    set pitch_x [expr {double($xh - $xl) / $columns}]
    set pitch_y [expr {double($yh - $yl) / $rows}]
    for {set row 0} {$row < $rows} {incr row} {
      for {set column 0} {$column < $columns} {incr column} {
        lappend points [list spare_${region}_${column}_${row} \
          [expr {round($xl + ($column + 0.5) * $pitch_x)}] [expr {round($yl + ($row + 0.5) * $pitch_y)}]]
      }
    }
  }
  return $points
}

# Kinds of one group in the order that they stand, ties first in each part
proc spare_order {} {
  global spare_ties
  set order {}
  foreach {tie kinds} $spare_ties { lappend order $tie {*}$kinds }
  return $order
}
