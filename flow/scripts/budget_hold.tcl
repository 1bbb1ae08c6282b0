# Hold side of the partitions' port budgets, met on the top's side of each partition pin
#
# The top times each partition through its view, whose arcs carry the partition's own timing, so hold repair leaves
# a pin alone wherever the partition's registers have slack to spare. The budgets promise less: an output may change
# as early as its minimum delay after the partition's mean register clock arrival, and an input must not change
# earlier than that. These procedures measure every partition pin at the fast corner against that promise, with the
# mean arrival that the partition's flow wrote beside its views (flow/scripts/abstract.tcl), and put delay cells on
# the top's side of each pin that falls short of the margin, as long as the pin keeps its setup budget at the slow
# corner. The ECO stage runs them on the routed top with its extracted parasitics in the flow's mode. On release 3.1's
# first routed top, hold margins so counted read 0.003 to 0.013 ns below the port budget check's on the outputs that
# missed, and up to 0.1 ns below on the scan inputs, whose top ports the flow's mode times otherwise; global routing's
# estimates read up to 0.07 ns above. Setup margins read up to 0.45 ns above the check's (stage 0's obs_out).

# Read a budgets file: {references {clock ns} ports {port {direction clock min max}}}
proc budget_read {file} {
  if {![file exists $file]} { error "budget_hold: no $file" }
  set references {}
  set ports {}
  foreach line [split [exec cat $file] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "reference" && [llength $words] == 3} {
      dict set references [lindex $words 1] [lindex $words 2]
    } elseif {[lindex $words 0] eq "port" && [llength $words] == 6} {
      dict set ports [lindex $words 1] [lrange $words 2 5]
    } else {
      error "budget_hold: unparsed line of $file: $line"
    }
  }
  if {![dict size $references] || ![dict size $ports]} { error "budget_hold: $file gives no reference or no port" }
  return [dict create references $references ports $ports]
}

# Early or late arrival in ns at a pin at one corner, the latest hold requirement (early) or the earliest setup
# requirement (late) of the paths through it, over both edges; "" where no path of the corner passes
proc budget_times {pin_name corner side} {
  set pin [sta::find_pin $pin_name]
  set vertex [lindex [$pin vertices] 0]
  set arrival ""
  set required ""
  foreach edge {rise fall} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[lindex [$path tag] 1] ne $corner} continue
      set time [sta::time_sta_ui [$path arrival]]
      set slack [sta::time_sta_ui [$path slack]]
      if {abs($time) > 1e6} continue
      if {$side eq "min"} {
        set arrival [expr {$arrival eq "" ? $time : min($arrival, $time)}]
        if {abs($slack) < 1e6} {
          set need [expr {$time - $slack}]
          set required [expr {$required eq "" ? $need : max($required, $need)}]
        }
      } else {
        set arrival [expr {$arrival eq "" ? $time : max($arrival, $time)}]
        if {abs($slack) < 1e6} {
          set need [expr {$time + $slack}]
          set required [expr {$required eq "" ? $need : min($required, $need)}]
        }
      }
    }
    $paths finish
  }
  return [list $arrival $required]
}

# Clock arrival in ns at a partition's clock pin at one corner, midway between early and late
proc budget_clock_pin {pin_name clock corner} {
  set pin [sta::find_pin $pin_name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times $clock $corner]} { error "budget_hold: no arrival of $clock at $pin_name at $corner" }
  return [sta::time_sta_ui [dict get $times $clock $corner]]
}

# Margins of every timed partition pin: {pin direction hold_margin setup_margin}. The hold margin is counted at the
# fast corner, the setup margin at the slow one, each in ns against the partition's budget.
proc budget_margins {budgets} {
  sta::find_requireds
  set rows {}
  set periods {}
  foreach clock {clk ring_clk} { dict set periods $clock [get_property [get_clocks $clock] period] }
  foreach inst [get_cells -filter "ref_name == cfr_stage" *] {
    set copy [get_full_name $inst]
    set clock_pins {}
    foreach corner {fast slow} {
      foreach clock {clk ring_clk} {
        set reference [dict get $budgets $corner references $clock]
        dict set clock_pins $corner $clock [expr {[budget_clock_pin $copy/$clock $clock $corner] + $reference}]
      }
    }
    dict for {port entry} [dict get $budgets fast ports] {
      lassign $entry direction clock min max
      set pin_name $copy/$port
      if {[sta::find_pin $pin_name] eq "NULL"} { error "budget_hold: no pin $pin_name" }
      if {$min eq "-"} continue
      lassign [budget_times $pin_name fast min] arrival required
      if {$direction eq "input"} {
        if {$arrival eq ""} continue
        set hold [expr {$arrival - ([dict get $clock_pins fast $clock] + $min)}]
      } else {
        if {$required eq ""} continue
        set hold [expr {([dict get $clock_pins fast $clock] - $min) - $required}]
      }
      set setup ""
      set slow_max [lindex [dict get $budgets slow ports $port] 3]
      if {$slow_max ne "-"} {
        lassign [budget_times $pin_name slow max] arrival required
        set period [dict get $periods $clock]
        if {$direction eq "input" && $arrival ne ""} {
          set setup [expr {[dict get $clock_pins slow $clock] + $slow_max - $arrival}]
        } elseif {$direction eq "output" && $required ne ""} {
          set setup [expr {$required - ([dict get $clock_pins slow $clock] + $period - $slow_max)}]
        }
      }
      lappend rows [list $pin_name $direction $hold $setup]
    }
  }
  return $rows
}

# Write the margins to a report, worst hold first, and return the worst
proc budget_report {rows file} {
  set out [open $file w]
  puts $out "pin direction hold_margin_ns setup_margin_ns"
  foreach row [lsort -real -index 2 $rows] {
    lassign $row pin direction hold setup
    puts $out [format "%s %s %.3f %s" $pin $direction $hold [expr {$setup eq "" ? "-" : [format %.3f $setup]}]]
  }
  close $out
  return [lindex [lsort -real -index 2 $rows] 0]
}

# Put delay cells on the top's side of each partition pin whose hold margin is under the target: after an output,
# driving all of its other loads, or before an input, driving the pin alone. A pin gets as many cells as the shortfall
# over the cell's smallest delay, in a chain; one whose setup margin is under setup_floor is left short, and named in
# the log if its hold margin is negative. The cells stand at the pin, unplaced for legalization. Returns the new
# instances.
proc budget_hold {budgets target setup_floor cell cell_delay report} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set master [$db findMaster $cell]
  if {$master eq "NULL"} { error "budget_hold: no cell $cell" }
  set rows [budget_margins $budgets]
  lassign [budget_report $rows $report] worst_pin - worst_hold
  puts [format "budget_hold: worst hold margin %.3f ns at %s" $worst_hold $worst_pin]
  set added {}
  set left 0
  set mended 0
  foreach row $rows {
    lassign $row pin direction hold setup
    if {$hold >= $target} continue
    if {$setup eq "" || $setup < $setup_floor} {
      incr left
      if {$hold < 0} {
        puts [format "budget_hold: %s left at a hold margin of %.3f ns, setup margin %s ns" $pin $hold $setup]
      }
      continue
    }
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} { error "budget_hold: no pin $pin in the database" }
    lassign [$iterm getAvgXY] found x y
    set count [expr {int(ceil(($target - $hold) / $cell_delay))}]
    for {set index 0} {$index < $count} {incr index} {
      set net [$iterm getNet]
      set name budget_hold_[llength $added]
      set buffer [odb::dbInst_create $block $master $name]
      set new_net [odb::dbNet_create $block ${name}_net]
      $new_net setSigType SIGNAL
      if {$direction eq "output"} {
        # The cell takes the pin's net, and every other load moves to the cell's output
        foreach load [$net getITerms] {
          if {$load eq $iterm} continue
          $load disconnect
          $load connect $new_net
        }
        foreach port [$net getBTerms] {
          $port disconnect
          $port connect $new_net
        }
      } else {
        # The pin moves to the cell's output, and the cell takes the pin's net
        $iterm disconnect
        $iterm connect $new_net
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $new_net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend added $buffer
    }
    puts [format "budget_hold: %d cells at %s, hold margin %.3f ns, setup margin %.3f ns" $count $pin $hold $setup]
    incr mended
  }
  puts "budget_hold: $mended pins under the hold target of $target ns mended with [llength $added] cells, $left left"
  return $added
}
