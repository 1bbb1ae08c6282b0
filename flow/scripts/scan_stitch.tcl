# Scan stitching stage

source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/$design/settings.tcl
load_stage 7_global_place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source $::env(FLOW_DIR)/scripts/netlist.tcl

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Sort scan flops into domains
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
  set clock [clock_source [$inst findITerm CLK]]
  if {![dict exists $scan_chains $clock]} { error "[$inst getName] is clocked from '$clock', which has no chain" }
  dict lappend flops $clock $inst
}

# A synchroniser's first stage is a flop fed straight from another domain whose output feeds one flop
# of its own domain; the two travel together, so that no chain ends on the first stage
set domain_of {}
dict for {clock insts} $flops { foreach inst $insts { dict set domain_of $inst $clock } }
proc driver_flop {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return "" }
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal] && [[$candidate getMTerm] getName] eq "Q"} { return [$candidate getInst] }
  }
  return ""
}
set follower {}
set first_stages 0
dict for {inst clock} $domain_of {
  set source [driver_flop [$inst findITerm D]]
  if {$source eq "" || ![dict exists $domain_of $source] || [dict get $domain_of $source] eq $clock} continue
  set loads {}
  foreach load [[[$inst findITerm Q] getNet] getITerms] {
    if {[$load isInputSignal]} { lappend loads $load }
  }
  if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} continue
  set second [[lindex $loads 0] getInst]
  if {[dict exists $domain_of $second] && [dict get $domain_of $second] eq $clock} {
    dict set follower $inst $second
    incr first_stages
  }
}
puts "Synchroniser first stages: $first_stages"

# Order units in columns, alternately up and down, the last one downward, so that a chain ends near the
# south edge at the east end of its stripe
proc serpentine {units column_width} {
  set columns {}
  foreach unit $units {
    lassign [centre [lindex $unit 0]] x y
    dict lappend columns [expr {int($x / $column_width)}] [list $y $unit]
  }
  set indices [lsort -integer [dict keys $columns]]
  set ordered {}
  set downward [expr {[llength $indices] % 2}]
  foreach index $indices {
    set column [lsort -integer -index 0 {*}[expr {$downward ? "-decreasing" : ""}] [dict get $columns $index]]
    foreach item $column { lappend ordered [lindex $item 1] }
    set downward [expr {!$downward}]
  }
  return $ordered
}

set scan_enable [[$block findBTerm scan_en] getNet]
set chain_index $scan_first_port
set report [open $build/reports/scan_chains.txt w]
foreach {clock count} $scan_chains {
  # Units: a flop, or a first stage with its second
  set units {}
  set seconds [dict values $follower]
  foreach inst [dict get $flops $clock] {
    if {$inst in $seconds} continue
    if {[dict exists $follower $inst]} {
      lappend units [list $inst [dict get $follower $inst]]
    } else {
      lappend units [list $inst]
    }
  }

  # Split into stripes of equal length from west to east
  set units [lsort -integer -index 0 [lmap unit $units { list [lindex [centre [lindex $unit 0]] 0] $unit }]]
  set units [lmap item $units { lindex $item 1 }]
  set total [llength [concat {*}$units]]
  set stripes {}
  set stripe {}
  set length 0
  foreach unit $units {
    lappend stripe $unit
    incr length [llength $unit]
    if {$length >= $total * ([llength $stripes] + 1) / $count && [llength $stripes] < $count - 1} {
      lappend stripes $stripe
      set stripe {}
    }
  }
  lappend stripes $stripe

  foreach stripe $stripes {
    set port_in [$block findBTerm "scan_in\[$chain_index\]"]
    set port_out [$block findBTerm "scan_out\[$chain_index\]"]
    if {$port_in eq "NULL" || $port_out eq "NULL"} { error "no scan ports for chain $chain_index" }

    # Connect the chain: scan_in, each flop's SCD from the previous Q, scan_out from the last Q
    set chain [concat {*}[serpentine $stripe [expr {60 * $dbu}]]]
    set previous [$port_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$chain_index\]"]
      $port_in connect $previous
    }
    foreach inst $chain {
      set scan_data [$inst findITerm SCD]
      $scan_data disconnect
      $scan_data connect $previous
      set scan_select [$inst findITerm SCE]
      $scan_select disconnect
      $scan_select connect $scan_enable
      set previous [[$inst findITerm Q] getNet]
    }

    # The RTL ties scan_out low: drop the tie and drive the port from the last flop
    set old [$port_out getNet]
    $port_out disconnect
    if {$old ne "NULL"} {
      foreach iterm [$old getITerms] {
        set tie [$iterm getInst]
        if {[string match sg13g2_tie* [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
      }
      if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} { odb::dbNet_destroy $old }
    }
    $port_out connect $previous

    set last [lindex $chain end]
    if {[dict exists $follower $last]} { error "chain $chain_index ends on a synchroniser's first stage" }
    puts $report "chain $chain_index clock $clock length [llength $chain] first [[lindex $chain 0] getName] last [$last getName]"
    puts "Chain $chain_index on $clock: [llength $chain] flops"
    incr chain_index
  }
}
close $report
save_stage 8_scan_stitch
