# Top units and zones

proc matches_any {patterns name} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# Find the cells of each unit: its registers by their names, and every gate whose output reaches one of the unit's
# cells. A gate that feeds two units goes to the first one found. Cells that match an exception belong to no unit.
proc unit_cells {units exceptions} {
  set block [ord::get_db_block]
  set owner [dict create]
  set cells [dict create]
  foreach unit $units { dict set cells $unit {} }
  set free {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {[matches_any $exceptions [$inst getName]]} continue
    set unit [lindex [split [$inst getName] ./] 0]
    if {$unit in $units} {
      dict set owner [$inst getName] $unit
      dict lappend cells $unit $inst
    } else {
      lappend free $inst
    }
  }

  # Work back from the registers until no gate changes hands
  set changed 1
  while {$changed} {
    set changed 0
    set left {}
    foreach inst $free {
      set unit ""
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
          set load_name [[$load getInst] getName]
          if {[$load isInputSignal] && [dict exists $owner $load_name]} {
            set unit [dict get $owner $load_name]
            break
          }
        }
        if {$unit ne ""} break
      }
      if {$unit eq ""} {
        lappend left $inst
      } else {
        dict set owner [$inst getName] $unit
        dict lappend cells $unit $inst
        set changed 1
      }
    }
    set free $left
  }

  return $cells
}

# Sum the placed area of each zone's units, in um2
proc zone_areas {zones exceptions} {
  set cells [unit_cells [concat {*}[dict values $zones]] $exceptions]
  set areas [dict create]
  dict for {zone units} $zones {
    set area 0.0
    foreach unit $units {
      foreach inst [dict get $cells $unit] { set area [expr {$area + [placed_area $inst]}] }
    }
    dict set areas $zone $area
  }
  return $areas
}

# Block the south strip under the partitions, but for a window under the middle of each, where the partition's event
# stations and reset retiming registers stand. The clock, reset and scan nets span the die and pull the zones' logic
# toward its middle, and the strip is the only way out of a zone.
proc create_strip_guards {window} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set stages {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend stages [$inst getBBox] }
  }
  set stages [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $stages]
  set strip_top [[lindex $stages 0] yMin]
  set half_window [expr {round($window * $dbu / 2)}]
  set start [[lindex $stages 0] xMin]
  set guards {}
  set spans {}
  foreach stage $stages {
    set middle [expr {([$stage xMin] + [$stage xMax]) / 2}]
    lappend guards [odb::dbBlockage_create $block $start [$core yMin] [expr {$middle - $half_window}] $strip_top]
    lappend spans [format "%.2f to %.2f" [expr {$start / double($dbu)}] [expr {($middle - $half_window) / double($dbu)}]]
    set start [expr {$middle + $half_window}]
  }
  set end [[lindex $stages end] xMax]
  lappend guards [odb::dbBlockage_create $block $start [$core yMin] $end $strip_top]
  lappend spans [format "%.2f to %.2f" [expr {$start / double($dbu)}] [expr {$end / double($dbu)}]]
  puts "Strip guards: x [join $spans {, }]"
  return $guards
}

# Bring back into its zone every cell of a zone's units that global placement left outside, keeping its height. The
# initial placement, which ignores density and blockages, sets logic that talks to both ends of the die in between.
proc clamp_zone_cells {zones exceptions} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set cells [unit_cells [concat {*}[dict values $zones]] $exceptions]
  set moved 0
  dict for {zone units} $zones {
    set width [expr {round([[odb::dbDoubleProperty_find $block ${zone}_zone_width] getValue] * $dbu)}]
    if {$zone eq "west"} {
      set lx [$core xMin]
      set ux [expr {$lx + $width}]
    } else {
      set ux [$core xMax]
      set lx [expr {$ux - $width}]
    }
    foreach unit $units {
      foreach inst [dict get $cells $unit] {
        lassign [$inst getLocation] x y
        set inside [expr {min(max($x, $lx), $ux - [[$inst getMaster] getWidth])}]
        if {$inside != $x} {
          $inst setLocation $inside $y
          incr moved
        }
      }
    }
  }
  puts "Zone cells brought back: $moved"
}

# Fix each strip station halfway up the south strip under the middle of the partition that drives it, for global
# placement alone. The placer otherwise draws the outer partitions' stations into the zone or channel beside them.
proc place_strip_stations {patterns} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set placed {}
  foreach inst [$block getInsts] {
    if {![matches_any $patterns [$inst getName]]} continue
    set net [[$inst findITerm D] getNet]
    set partition ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} { set partition [$iterm getInst] }
    }
    if {$partition eq ""} { error "strip station [$inst getName] is not driven by a partition" }
    set box [$partition getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 - [[$inst getMaster] getWidth] / 2}]
    set y [expr {([$core yMin] + [$box yMin]) / 2}]
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    lappend placed $inst
  }
  puts "Strip stations fixed under their partitions: [llength $placed]"
  return $placed
}
