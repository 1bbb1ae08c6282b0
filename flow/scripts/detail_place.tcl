# Repair and detailed placement stage

source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/$design/settings.tcl
load_stage 9_spares
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Move each SRAM output's capture register under its pin, below the halo, so that DOUT drives a short wire straight
# into the register
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $capture_masters} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set loads {}
    foreach load [[$iterm getNet] getITerms] { if {[$load isInputSignal]} { lappend loads $load } }
    if {[llength $loads] != 1 || [[[lindex $loads 0] getInst] getMaster] eq "NULL"} continue
    set register [[lindex $loads 0] getInst]
    lassign [$iterm getAvgXY] found x y
    $register setLocation [expr {$x - [[$register getMaster] getWidth] / 2}] \
      [expr {[[$inst getBBox] yMin] - round(($macro_halo + 3.78) * $dbu)}]
    incr moved
  }
}
puts "Capture registers moved to their SRAM pins: $moved"

# Buffer the ports and repair slew, capacitance and fanout
estimate_parasitics -placement
buffer_ports

# Size up the input buffers that the settings name, each of which drives a long wire to a partition's pins
if {[info exists port_buffer_masters]} {
  dict for {pattern master_name} $port_buffer_masters {
    set master [[ord::get_db] findMaster $master_name]
    set sized 0
    set ports [get_ports $pattern]
    foreach port $ports {
      foreach iterm [[[$block findBTerm [get_full_name $port]] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        [$iterm getInst] swapMaster $master
        incr sized
      }
    }
    if {$sized != [llength $ports]} { error "$pattern: $sized input buffers for [llength $ports] ports" }
    puts "Input buffers of $pattern sized to $master_name: $sized"
  }
}
repair_design
detailed_placement
report_placement repair_design

# Repair setup at the slow corner, then legalize again
repair_timing -setup -skip_last_gasp -max_passes 5
detailed_placement
check_placement -verbose
optimize_mirroring

global_connect
report_placement detail_place
report_checks -path_delay max -group_path_count 10 -format end > $build/reports/setup_endpoints.txt
report_checks -path_delay max -fields {fanout capacitance slew} -digits 3 > $build/reports/setup_worst_path.txt
save_stage 10_detail_place
