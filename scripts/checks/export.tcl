# Netlist and parasitics of one level

set design $::env(DESIGN)
set database $::env(CHECK_DB)
set out $::env(CHECK_OUT)
set source $::env(CHECK_PARASITICS)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set abstract_dir $::env(PROJECT_DIR)/build/flow/cfr_stage/abstract
file mkdir $out
file delete $out/$design.info

# Read both corners
define_corners slow fast
foreach {corner cells sram_corner} {slow slow_1p08V_125C slow_1p08V_125C fast fast_1p32V_m40C fast_1p32V_m55C} {
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$cells.lib
  foreach master {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
    read_liberty -corner $corner $sram_dir/lib/${master}_$sram_corner.lib
  }
  if {$design eq "cfr_top"} { read_liberty -corner $corner $abstract_dir/cfr_stage_$corner.lib }
}
read_db $database
set block [ord::get_db_block]
if {[$block getName] ne $design} { error "$database holds [$block getName], not $design" }
puts "export: $design from $database"

# Write the netlist without physical-only cells
write_verilog $out/$design.v
puts "export: wrote $out/$design.v"

# Write where the die, the partitions and the clocked cells stand, in um
set dbu [$block getDbUnitsPerMicron]
proc microns {box} {
  global dbu
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { format %.2f [expr {$value / double($dbu)}] }]
}
set places [open $out/$design.places w]
puts $places "die [microns [$block getDieArea]]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "cfr_stage"} {
    puts $places "block [$inst getName] [microns [$inst getBBox]]"
  } elseif {[$master findMTerm CLK] ne "NULL"} {
    lassign [microns [$inst getBBox]] x0 y0 x1 y1
    puts $places [format "register %s %.2f %.2f" [$inst getName] [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  }
}
close $places

# Note whether a clock tree is built: before one, the clock port's net reaches the register clock pins directly
set direct_sinks 0
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "CLK"} { incr direct_sinks }
}
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} { set routed 1; break }
}
set info [list "database $database" "requested $source" "clock_tree_built [expr {$direct_sinks == 0}]" "routed $routed"]

# Write parasitics for each corner: extracted once the level is routed, else estimated from placement
if {$source eq "auto"} { set source [expr {$routed ? "extract" : "estimate"}] }
if {$source eq "estimate"} {
  source $platform/setRC.tcl
  estimate_parasitics -placement -spef_file $out/$design.spef
  lappend info "parasitics estimated from placement"
} elseif {$source eq "extract"} {
  if {!$routed} { error "$database has no routing, so nothing can be extracted" }
  # Extract with the platform's nominal rules, as its own final report does; both corners get the same SPEF
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/$design.spef
  file copy -force $out/$design.spef $out/${design}_slow.spef
  file rename -force $out/$design.spef $out/${design}_fast.spef
  lappend info "parasitics extracted with the platform's nominal rules (rcx_patterns.rules)"
} else {
  error "CHECK_PARASITICS is '$source', not auto, estimate or extract"
}
foreach corner {slow fast} {
  if {![file exists $out/${design}_$corner.spef]} { error "no $corner parasitics written" }
  puts "export: wrote $out/${design}_$corner.spef"
}

# Write the record last, so that an export that stopped leaves none
set record [open $out/$design.info w]
puts $record [join $info "\n"]
close $record
puts "export: [lindex $info end]"
