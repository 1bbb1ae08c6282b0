# Bad spares: one group's NAND2 moved 100 um north and left free

read_db $::env(CHECK_SOURCE)
set inst [[ord::get_db_block] findInst spare_band_4_2_nand2]
lassign [$inst getLocation] x y
$inst setDoNotTouch 0
$inst setPlacementStatus PLACED
$inst setLocation $x [expr {$y + 100000}]
puts "Moved [$inst getName] 100 um north and freed it"
write_db $::env(CHECK_DB)
