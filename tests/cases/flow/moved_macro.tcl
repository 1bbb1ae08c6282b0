# Bad floorplan: the delay-line SRAM moved off the north edge and mirrored

read_db $::env(CHECK_SOURCE)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_512x32_c2_bm_bist"} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setOrient MX
    $inst setLocation $x [expr {$y - 50000}]
    puts "Moved [$inst getName] 50 um south and mirrored it"
  }
}
write_db $::env(CHECK_DB)
