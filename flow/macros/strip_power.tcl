#!/usr/bin/env tclsh
# Macro Liberty without power

# Usage: tclsh strip_power.tcl IN.lib OUT.lib
# Drops internal_power and leakage_power groups and the cell leakage, so that
# power analysis adds the macro power that the specification gives, alone.

lassign $argv source target
set in [open $source r]
set text [read $in]
close $in

set out {}
set length [string length $text]
set position 0
set groups 0
set pattern {(internal_power|leakage_power)\s*\([^)]*\)\s*\{}
while {[regexp -indices -start $position $pattern $text match]} {
  lassign $match start open
  set line_start [string last "\n" $text $start]
  append out [string range $text $position $line_start]
  set depth 0
  for {set i $open} {$i < $length} {incr i} {
    set char [string index $text $i]
    if {$char eq "\{"} {
      incr depth
    } elseif {$char eq "\}"} {
      incr depth -1
      if {$depth == 0} break
    }
  }
  set position [expr {[string first "\n" $text $i] + 1}]
  incr groups
}
append out [string range $text $position end]
regsub -all -line {^\s*cell_leakage_power\s*:.*$\n} $out {} out

set handle [open $target w]
puts -nonewline $handle $out
close $handle
puts "strip_power: [file tail $source] without $groups power groups"
