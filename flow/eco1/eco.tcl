# ECO 1 stage

source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/$design/settings.tcl
set ::clock_tree_built 1
read_db $::env(RELEASE_DB)
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $build/eco

proc um {value} {
  global dbu
  return [format %.2f [expr {double($value) / $dbu}]]
}

# Record every instance's master and place, to compare after the change
proc cell_places {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# Read each net's statement, its connections and routing, from a DEF's NETS section
proc net_statements {file} {
  set statements [dict create]
  set channel [open $file]
  set inside 0
  set name ""
  while {[gets $channel line] >= 0} {
    if {!$inside} {
      if {[string match "NETS *" $line]} { set inside 1 }
      continue
    }
    if {[string match "END NETS*" $line]} break
    set text [string trim $line]
    if {[string match "- *" $text]} {
      set name [lindex [split $text] 1]
      set statement ""
    }
    append statement $text "\n"
    if {[string index $text end] eq ";"} { dict set statements $name $statement }
  }
  close $channel
  return $statements
}

set cells_before [cell_places]
write_def $build/eco/start.def
set nets_before [net_statements $build/eco/start.def]

# Find the registers that the change joins
proc find_register {name} {
  set inst [[ord::get_db_block] findInst "$name\$_DFF_PN0_"]
  if {$inst eq "NULL"} { error "register $name is not in the database" }
  return $inst
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  error "[$inst getName] drives no net"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

set errors {}
foreach part {e_i e_q} {
  for {set bit 0} {$bit < 16} {incr bit} {
    lappend errors [find_register "u_error.$part\\\[$bit\\\]"]
  }
}
set flag_in [find_register {peak_pipe\[3\]}]
set flag_out [find_register {peak_pipe\[4\]}]

# List the complete spare groups with the centre of each, by the names that the spare stage gave them
set kinds {inv buf nand2 nor2 xor2 mux2 ao21 tie0 tie1}
set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(spare_[a-z]+_[0-9]+_[0-9]+)_([a-z0-9]+)$} [$inst getName] -> group kind]} {
    dict lappend groups $group $inst
  }
}
set group_centres [dict create]
dict for {group insts} $groups {
  if {[llength $insts] != [llength $kinds]} { error "spare group $group has [llength $insts] cells" }
  set xs 0
  set ys 0
  foreach inst $insts {
    lassign [centre $inst] x y
    incr xs $x
    incr ys $y
  }
  dict set group_centres $group [list [expr {$xs / [llength $insts]}] [expr {$ys / [llength $insts]}]]
}

# Take the free group nearest a point
set used_groups {}
proc nearest_group {point} {
  global group_centres used_groups
  set best ""
  dict for {group place} $group_centres {
    if {$group in $used_groups} continue
    set d [distance $place $point]
    if {$best eq "" || $d < $best_distance || ($d == $best_distance && $group < $best)} {
      set best $group
      set best_distance $d
    }
  }
  if {$best eq ""} { error "no free spare group is left" }
  lappend used_groups $best
  return $best
}

proc mean_point {points} {
  set xs 0
  set ys 0
  foreach point $points {
    incr xs [lindex $point 0]
    incr ys [lindex $point 1]
  }
  return [list [expr {$xs / [llength $points]}] [expr {$ys / [llength $points]}]]
}

# Choose the eight leaf groups nearest the error registers, and give each the four registers nearest it. Each leaf
# ORs two pairs in an a21o and a mux2 with joined inputs and NORs the two results.
set error_points [lmap inst $errors { centre $inst }]
set error_centre [mean_point $error_points]
set leaves {}
for {set leaf 0} {$leaf < 8} {incr leaf} { lappend leaves [nearest_group $error_centre] }
set unassigned $errors
set leaf_inputs [dict create]
foreach group $leaves {
  set place [dict get $group_centres $group]
  set by_distance [lsort -integer -index 0 [lmap inst $unassigned { list [distance [centre $inst] $place] $inst }]]
  set taken [lmap entry [lrange $by_distance 0 3] { lindex $entry 1 }]
  dict set leaf_inputs $group $taken
  set rest {}
  foreach inst $unassigned { if {$inst ni $taken} { lappend rest $inst } }
  set unassigned $rest
}

# Pair the leaves nearest each other: the first group of each pair NANDs the two NOR results into an OR of eight
set pairs {}
set unpaired $leaves
while {[llength $unpaired]} {
  set best ""
  foreach a $unpaired {
    foreach b $unpaired {
      if {$a >= $b} continue
      set d [distance [dict get $group_centres $a] [dict get $group_centres $b]]
      if {$best eq "" || $d < $best} {
        set best $d
        set pair [list $a $b]
      }
    }
  }
  lappend pairs $pair
  set rest {}
  foreach group $unpaired { if {$group ni $pair} { lappend rest $group } }
  set unpaired $rest
}

# Put the gate group beside the two pipeline registers, and the root group halfway between it and the pairs. The root
# ORs the four results in an a21o and a mux2 and NORs them into "e is zero"; the gate group's mux2 then passes the
# flag only when e is not zero, its A1 input left on its tie.
set gate_group [nearest_group [mean_point [list [centre $flag_in] [centre $flag_out]]]]
set pair_points [lmap pair $pairs { dict get $group_centres [lindex $pair 0] }]
set root_group [nearest_group [mean_point [list [mean_point $pair_points] [dict get $group_centres $gate_group]]]]

# Reconnect one spare input: clear dont_touch on the cell and its tie net, and set it again on the tie net
set touched_cells {}
set cut_ties [dict create]
proc join_pin {group kind pin net} {
  global touched_cells cut_ties
  set block [ord::get_db_block]
  set inst [$block findInst ${group}_$kind]
  if {$inst eq "NULL"} { error "spare ${group}_$kind is not in the database" }
  $inst setDoNotTouch 0
  if {$inst ni $touched_cells} { lappend touched_cells $inst }
  set iterm [$inst findITerm $pin]
  set tie [$iterm getNet]
  if {$tie ne "NULL"} {
    if {![string match spare_* [$tie getName]]} { error "${group}_$kind/$pin is on [$tie getName], not a tie net" }
    $tie setDoNotTouch 0
    $iterm disconnect
    $tie setDoNotTouch 1
    dict lappend cut_ties [$tie getName] "${group}_$kind/$pin"
  }
  $iterm connect $net
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] eco1_$name]
  if {$net eq "NULL"} { error "net eco1_$name exists already" }
  return $net
}

# Route as the release did, with the layers' capacity lowered where the cells' pins crowd them
set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments { set_global_routing_layer_adjustment $layer $adjustment }
global_route -start_incremental

# Build the OR tree of the 32 error bits
set or8 {}
foreach pair $pairs {
  set nor4 {}
  foreach group $pair {
    lassign [lmap inst [dict get $leaf_inputs $group] { output_net $inst }] a b c d
    set ab [new_net ${group}_or_ab]
    join_pin $group ao21 A1 $a
    join_pin $group ao21 A2 $a
    join_pin $group ao21 B1 $b
    join_pin $group ao21 X $ab
    set cd [new_net ${group}_or_cd]
    join_pin $group mux2 S $c
    join_pin $group mux2 A1 $c
    join_pin $group mux2 A0 $d
    join_pin $group mux2 X $cd
    set nor [new_net ${group}_nor4]
    join_pin $group nor2 A $ab
    join_pin $group nor2 B $cd
    join_pin $group nor2 Y $nor
    lappend nor4 $nor
  }
  set first [lindex $pair 0]
  set net [new_net ${first}_or8]
  join_pin $first nand2 A [lindex $nor4 0]
  join_pin $first nand2 B [lindex $nor4 1]
  join_pin $first nand2 Y $net
  lappend or8 $net
}
set low_half [new_net or16_low]
join_pin $root_group ao21 A1 [lindex $or8 0]
join_pin $root_group ao21 A2 [lindex $or8 0]
join_pin $root_group ao21 B1 [lindex $or8 1]
join_pin $root_group ao21 X $low_half
set high_half [new_net or16_high]
join_pin $root_group mux2 S [lindex $or8 2]
join_pin $root_group mux2 A1 [lindex $or8 2]
join_pin $root_group mux2 A0 [lindex $or8 3]
join_pin $root_group mux2 X $high_half
set error_zero [new_net error_zero]
join_pin $root_group nor2 A $low_half
join_pin $root_group nor2 B $high_half
join_pin $root_group nor2 Y $error_zero

# Gate the flag on its way into peak_pipe[4]
set flag [output_net $flag_in]
set gated [new_net peak_gated]
join_pin $gate_group mux2 S $error_zero
join_pin $gate_group mux2 A0 $flag
join_pin $gate_group mux2 X $gated
set flag_d [$flag_out findITerm D]
if {[$flag_d getNet] ne $flag} { error "[$flag_out getName]/D is not on [$flag getName]" }
$flag_d disconnect
$flag_d connect $gated

# Set dont_touch again on the used spares
foreach inst $touched_cells { $inst setDoNotTouch 1 }

# Route the new nets, and again the nets that lost or gained a pin
set rerouted [list $flag]
dict for {tie pins} $cut_ties { lappend rerouted [$block findNet $tie] }
foreach inst $errors { lappend rerouted [output_net $inst] }
foreach net $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $build/reports/eco_congestion.rpt
detailed_route -output_drc $build/reports/eco_route_drc.rpt -verbose 1
global_connect

# Count what is left: router markers, antenna violations, unrouted nets
set markers 0
foreach line [split [exec cat $build/reports/eco_route_drc.rpt] \n] {
  if {[string match "*violation type*" $line]} { incr markers }
}
set antennas [check_antennas -report_file $build/reports/eco_antennas.txt]
puts "eco: drc_markers $markers antenna_nets $antennas"
if {![design_is_routed]} { error "nets are left unrouted" }

# Write the change list: spares used, cut tie pins, nets rerouted, and cells added, removed, resized or moved
set cells_after [cell_places]
write_def $build/eco/final.def
set nets_after [net_statements $build/eco/final.def]
set changes [open $build/eco/changes.txt w]
puts $changes "# ECO 1 on [file tail $::env(RELEASE_DB)]: spares used, tie pins cut, nets rerouted, cells changed"
puts $changes "leaf_groups $leaves"
puts $changes "root_group $root_group"
puts $changes "gate_group $gate_group"
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $touched_cells] {
  lassign [$inst getLocation] x y
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      set net [$iterm getNet]
      lappend pins "[[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "open" : [$net getName]}]"
    }
  }
  puts $changes "spare_used [$inst getName] [[$inst getMaster] getName] [um $x] [um $y] [$inst getOrient] [join $pins { }]"
}
foreach tie [lsort [dict keys $cut_ties]] {
  puts $changes "tie_cut $tie [join [dict get $cut_ties $tie] { }]"
}
set rerouted_count 0
foreach net [lsort [dict keys $nets_after]] {
  if {![dict exists $nets_before $net]} {
    puts $changes "net_added $net"
    incr rerouted_count
  } elseif {[dict get $nets_before $net] ne [dict get $nets_after $net]} {
    puts $changes "net_rerouted $net"
    incr rerouted_count
  }
}
foreach net [lsort [dict keys $nets_before]] {
  if {![dict exists $nets_after $net]} {
    puts $changes "net_removed $net"
    incr rerouted_count
  }
}
set counts [dict create added 0 removed 0 resized 0 moved 0]
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name]} {
    puts $changes "cell_added $name"
    dict incr counts added
    continue
  }
  set before [dict get $cells_before $name]
  if {[lindex $before 0] ne [lindex $state 0]} {
    puts $changes "cell_resized $name [lindex $before 0] [lindex $state 0]"
    dict incr counts resized
  }
  if {[lrange $before 1 end] ne [lrange $state 1 end]} {
    puts $changes "cell_moved $name"
    dict incr counts moved
  }
}
dict for {name state} $cells_before {
  if {![dict exists $cells_after $name]} {
    puts $changes "cell_removed $name"
    dict incr counts removed
  }
}
puts $changes "summary spares_used [llength $touched_cells] nets_rerouted $rerouted_count cells_added [dict get $counts added]\
 cells_removed [dict get $counts removed] cells_resized [dict get $counts resized] cells_moved [dict get $counts moved]"
close $changes
puts "eco: [exec tail -1 $build/eco/changes.txt]"

# List the spares left for later changes
set spares [open $build/eco/cfr_stage_spares.txt w]
puts $spares "# instance master x_um y_um orientation (lower-left corner), without the cells that ECO 1 used"
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![string match spare_* [$inst getName]] || $inst in $touched_cells} continue
  lassign [$inst getLocation] x y
  puts $spares [format "%s %s %s %s %s" [$inst getName] [[$inst getMaster] getName] [um $x] [um $y] [$inst getOrient]]
}
close $spares

# Time the change with the routes' parasitics
estimate_parasitics -global_routing
report_checks -through [get_nets eco1_peak_gated] -path_delay max -format full_clock_expanded -fields {slew cap} \
  -digits 3 > $build/reports/eco_path_setup.txt
report_checks -through [get_nets eco1_peak_gated] -path_delay min -format full_clock_expanded -digits 3 \
  > $build/reports/eco_path_hold.txt
puts "eco: [exec grep -m1 slack $build/reports/eco_path_setup.txt]"

save_stage 15_eco1
