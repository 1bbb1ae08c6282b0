# Plain SDC with a late sample input

if {[llength $argv] != 2} {
  puts "usage: tclsh late_sample_input.tcl PLAIN_SDC BAD_SDC"
  exit 1
}
lassign $argv source target
set channel [open $source]
set lines [split [read $channel] "\n"]
close $channel

# Raise the late input delay of every smp_in_* port by 3 ns
set raised 0
set lines [lmap line $lines {
  if {[regexp {^set_input_delay (\S+) (.* -max .*\[get_ports \{smp_in_[^\}]*\}\]\s*)$} $line -> delay rest]} {
    set line [format "set_input_delay %.4f %s" [expr {$delay + 3.0}] $rest]
    incr raised
  }
  set line
}]
if {!$raised} {
  puts "late sample input: no late input delay on smp_in_* in $source"
  exit 1
}

set channel [open $target w]
puts -nonewline $channel [join $lines "\n"]
close $channel
puts "late sample input: raised $raised input delays of smp_in_* by 3 ns in $target"
