# Top pins

set stages {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cfr_stage"} { lappend stages $inst }
}
set stages [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $stages]

# Centre of a partition's pin, in um
proc stage_pin {inst pin} {
  global dbu
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "[$inst getName] has no pin $pin" }
  lassign [$iterm getAvgXY] found x y
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# West and east pins level with the partitions' pins of the same name, so that the buses run straight
foreach pin [bits {smp_in_* obs_out*}] {
  edge_pin $pin west [lindex [stage_pin [lindex $stages 0] $pin] 1]
}
foreach pin [bits {smp_out_* obs_in*}] {
  edge_pin $pin east [lindex [stage_pin [lindex $stages end] $pin] 1]
}

# Each partition's scan ports below its own scan pins
set chain 0
foreach inst $stages {
  foreach local {0 1 2 3} {
    edge_pin "scan_in\[$chain\]" south [lindex [stage_pin $inst "scan_in\[$local\]"] 0]
    edge_pin "scan_out\[$chain\]" south [lindex [stage_pin $inst "scan_out\[$local\]"] 0]
    incr chain
  }
}

# Put ring in and the top's ring_clk chain under the west zone, where ring node 0 stands. The clk chain enters
# there too and leaves under the east zone, where its stitching ends, beside ring out.
set west_x [expr {[[[lindex $stages 0] getBBox] xMin] / double($dbu) / 2}]
set east_x [expr {([[[lindex $stages end] getBBox] xMax] / double($dbu) + $die_ux) / 2}]
set pitch 4.8
set south_west [bits {ring_in_valid ring_in_first ring_in_data* scan_in[16] scan_in[17] scan_out[17]}]
set x [expr {round(($west_x - ([llength $south_west] - 1) * $pitch / 2) / 0.48) * 0.48}]
foreach pin $south_west {
  edge_pin $pin south $x
  set x [expr {$x + $pitch}]
}
set south_east [bits {ring_out_valid ring_out_first ring_out_data* scan_out[16]}]
set x [expr {round(($east_x - ([llength $south_east] - 1) * $pitch / 2) / 0.48) * 0.48}]
foreach pin $south_east {
  edge_pin $pin south $x
  set x [expr {$x + $pitch}]
}

# Clocks, resets and test modes at the middle of the die, where the trunks split east and west
set centre [bits {scan_en scan_mode rst_n clk ring_clk ring_rst_n}]
set x [expr {round(($die_ux / 2 - ([llength $centre] - 1) * $pitch / 2) / 0.48) * 0.48}]
foreach pin $centre {
  edge_pin $pin south $x
  set x [expr {$x + $pitch}]
}
