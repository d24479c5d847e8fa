# Macro placement, staging ports kept together

source [file join [file dirname [info script]] macros.tcl]

# The slots come in pairs facing a channel, so taken in name order a staging
# port's three slices landed in two or three pairs, up to 170 um apart, and
# their wiring crossed the bottom arm where the macro rows leave M5 and above
# only. Regroup the slots: each port starts at the rightmost free slot, upper
# row first, and takes the two free slots nearest to it.
set slots {}
foreach name $staging {
  set inst [[ord::get_db_block] findInst $name]
  lassign [$inst getLocation] x y
  lappend slots [list [hwp_um $x] [hwp_um $y] [$inst getOrient]]
}
set order {}
set free $slots
while {[llength $free]} {
  set start [lindex [lsort -real -decreasing -index 1 [lsort -real -decreasing -index 0 $free]] 0]
  set free [lsearch -all -inline -not -exact $free $start]
  lassign $start start_x start_y
  set ranked [lsort -real -index 0 [lmap slot $free {
    list [expr {abs([lindex $slot 0] - $start_x) + abs([lindex $slot 1] - $start_y)}] $slot
  }]]
  set group [list $start]
  foreach entry [lrange $ranked 0 1] {
    lappend group [lindex $entry 1]
    set free [lsearch -all -inline -not -exact $free [lindex $entry 1]]
  }
  lappend order {*}$group
}

# move every macro to its slot; the slots are taken from the placed macros, so
# location and orientation go straight into the database
foreach name $staging slot $order {
  lassign $slot x y orient
  set inst [[ord::get_db_block] findInst $name]
  $inst setPlacementStatus PLACED
  $inst setOrient $orient
  $inst setLocation [hwp_dbu $x] [hwp_dbu $y]
  $inst setPlacementStatus FIRM
}
foreach name $staging {
  set inst [[ord::get_db_block] findInst $name]
  lassign [$inst getLocation] x y
  puts [format "Macros: %-55s at (%.3f, %.3f) %s" [string map {\\ {}} $name] [hwp_um $x] [hwp_um $y] [$inst getOrient]]
}
