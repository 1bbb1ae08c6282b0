# Layout picture boxes

# Write the die, cells, spare cells, macros and top-layer supply stripes of a placed level

read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set boxes [open $::env(PICTURE_BOXES) w]

proc put {kind box} {
  global boxes
  puts $boxes "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

put die [$block getDieArea]
foreach inst [$block getInsts] {
  set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "cell"}]
  if {[string match spare_* [$inst getName]]} { set kind spare }
  put $kind [$inst getBBox]
}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      if {[[$box getTechLayer] getName] in {TopMetal1 TopMetal2}} { put stripe $box }
    }
  }
}
close $boxes
puts "Saved $::env(PICTURE_BOXES)"
