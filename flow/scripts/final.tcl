# Final views

source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/timing.tcl
set ::clock_tree_built 1
load_stage 14_fill
file mkdir $build/final

# Write the database and DEF ahead of extraction, which drops the router's patches
write_db $build/final/$design.odb
write_def $build/final/$design.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build/final/$design.v
puts "Saved $build/final/$design.odb, .def, .v"

# List the spare cells for metal-only changes
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spares [open $build/final/${design}_spares.txt w]
puts $spares "# instance master x_um y_um orientation (lower-left corner)"
foreach inst [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![string match spare_* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  puts $spares [format "%s %s %.2f %.2f %s" [$inst getName] [[$inst getMaster] getName] [expr {double($x) / $dbu}] \
    [expr {double($y) / $dbu}] [$inst getOrient]]
}
close $spares

# Extract with the platform's rules, which are nominal, and time each corner with the SPEF as read back, scaled for
# the corner. Timing straight after extract_parasitics read the clock tree about 20% faster at the slow corner than
# the same SPEF does.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final/$design.spef
puts "Saved $build/final/$design.spef"
read_corner_spef $build/final/$design.spef
report_corners final
report_worst_paths final
report_electrical final
report_clock_skew > $build/reports/final_clock_skew.txt

# Compare each partition's registers, reached at its clock pin plus the insertion delay that its view gives, with the
# top's own registers at the slow corner
set partitions [get_cells -quiet -filter "ref_name == cfr_stage" *]
if {[llength $partitions]} {
  set view [exec cat $abstract_dir/cfr_stage_slow.lib]
  regexp {pin\("clk"\).*?max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $view -> insertion
  set registers [mean_clock_arrival clk slow]
  set lines {}
  foreach cell $partitions {
    set pin [get_pins -of_objects $cell -filter "lib_pin_name == clk"]
    set arrival [get_property $pin arrival_max_rise]
    lappend lines [format "%s %.3f + %.3f = %.3f" [get_full_name $cell] $arrival $insertion [expr {$arrival + $insertion}]]
  }
  puts [format "partition_clock_ns: top registers %.3f; %s" $registers [join $lines {; }]]
}
