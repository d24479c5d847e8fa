# Layout legality check

# Run through the flow's run target on a saved stage; HWP_CHECK_STAGE names it.
# Unconstrained endpoints and constraints that match nothing are left to the
# early sign-off run, which reads every mode.
source $::env(SCRIPTS_DIR)/load.tcl
set stage 3_place
if {[info exists ::env(HWP_CHECK_STAGE)]} {
  set stage $::env(HWP_CHECK_STAGE)
}
load_design $stage.odb $stage.sdc

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set grid [$tech getManufacturingGrid]
set failed 0
set passed 0

proc verdict {name ok detail} {
  global failed passed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

# collect the macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
verdict macro_count [expr {[llength $macros] == 28}] "[llength $macros] macros"

# check each macro is placed, inside the core and on the grid
set core [$block getCoreArea]
set bad {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend bad "$name not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend bad "$name outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend bad "$name off the manufacturing grid"
  }
}
verdict macro_legal [expr {![llength $bad]}] "[llength $bad] faults [lrange $bad 0 3]"

# check no two macros overlap
set overlaps {}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend overlaps "[[lindex $macros $i] getName] [[lindex $macros $j] getName]"
    }
  }
}
verdict macro_overlap [expr {![llength $overlaps]}] "[llength $overlaps] overlapping pairs [lrange $overlaps 0 1]"

# check every supply pin is on a supply net of its kind
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict supply_pins [expr {![llength $open]}] "[llength $open] supply pins unconnected [lrange $open 0 3]"

# check the standard-cell placement
set placement_ok [expr {![catch {check_placement} message]}]
verdict placement $placement_ok "check_placement [expr {$placement_ok ? "clean" : $message}]"

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
