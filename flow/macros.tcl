# Macro placement

source [file join [file dirname [info script]] outline.tcl]

set block [ord::get_db_block]
set outline [hwp_outline]
dict with outline {}

proc macros_of {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc put_macro {name x y orient} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  set inst [[ord::get_db_block] findInst $name]
  $inst setPlacementStatus FIRM
}

# round down onto a grid of the given pitch and offset
proc grid_floor {value pitch offset} {
  return [expr {$offset + floor(($value - $offset) / $pitch + 1e-6) * $pitch}]
}

# find the macros by master and unit
set staging [macros_of fakeregfile_128x64 u_staging*]
set record [macros_of fakeram7_64x256 u_record*]
if {[llength $staging] != 24 || [llength $record] != 4} {
  error "macros: found [llength $staging] staging and [llength $record] record macros"
}
set regfile_w 8.36
set regfile_h 33.6
set ram_w 33.25
set ram_h 46.8

# record block: 2 x 2 in the lower left corner, pins facing a shared channel,
# with the L1 pins beside it on the left edge and the wave former to its right
set record_channel 25.002
set column_x [list $core_x0 [expr {$core_x0 + $ram_w + $record_channel}]]
# The two levels stand six M4 tracks apart, which keeps the upper macro's
# pins on the tracks: abutted, a wire to a pin at its lower corner came within
# M4 spacing of the lower macro.
set record_gap 0.288
set orient {MY R0}
for {set i 0} {$i < 4} {incr i} {
  set column [expr {$i / 2}]
  set level [expr {$i % 2}]
  put_macro [lindex $record $i] [lindex $column_x $column] [expr {$core_y0 + $level * ($ram_h + $record_gap)}] [lindex $orient $column]
}
set record_x1 [expr {$core_x0 + 2 * $ram_w + $record_channel}]
set record_y1 [expr {$core_y0 + 2 * $ram_h + $record_gap}]
puts [format "Macros: record block at (%.3f, %.3f), %.3f x %.3f um, channel %.3f um" \
  $core_x0 $core_y0 [expr {$record_x1 - $core_x0}] [expr {$record_y1 - $core_y0}] $record_channel]

# Staging pairs face their pins (the left edge of the cell view) into a
# channel that holds the port's queue and read logic: the left macro is
# mirrored (MY), the right one is not, and pairs sit back to back. Both rows
# stay in the bottom arm, so that only the write crossbar and the row reads
# run along it, and the upper row is shifted by half a pair against the lower
# one. Each back-to-back block then stands over a channel of the other row,
# and at most one row blocks M1 to M4 at any point along the arm.
set track 0.048
set upper_pairs 4
set pairs [expr {[llength $staging] / 2}]
set lower_pairs [expr {$pairs - $upper_pairs}]

# check the bottom arm stack
set arm [expr {$notch_core_y - $core_y0}]
set middle [expr {$arm - 2 * $regfile_h}]
puts [format "Macros: bottom arm %.2f um = staging row %.2f + channel %.2f + staging row %.2f" \
  $arm $regfile_h $middle $regfile_h]
if {$middle < 20.0} {
  error [format "macros: the bottom arm leaves only %.2f um between the staging rows" $middle]
}

# Put every row on the M4 tracks and every pin centre half-way between two M5
# tracks. The pins sit 24 nm from the macro's own M4 supply stripes, and with
# the pin centres on M5 tracks the router's wires at nearly every pin broke
# their spacing to them; half-way between the tracks the pins route clean. An
# R0 origin then lies 24 nm past the 48 nm grid, an MY origin 40 nm past it,
# and the channel is 24 nm past a multiple of 48 nm. Snapping costs each pair
# up to one grid step.
set pin_phase 0.024
set min_channel 14.0
set room [expr {$core_x1 - $record_x1}]
set channel [expr {($room - 2 * $lower_pairs * $track) / $lower_pairs - 2 * $regfile_w}]
set channel [expr {floor(($channel - 0.024) / $track) * $track + 0.024}]
if {$channel < $min_channel} {
  error [format "macros: %d pairs leave a channel of %.3f um in the lower row" $lower_pairs $channel]
}
set pitch [expr {2 * $regfile_w + $channel}]

# place a row of pairs leftwards from the right end of its last macro
proc place_row {names y count right_end x_min} {
  global regfile_w track channel pin_phase
  set right [grid_floor [expr {$right_end - $regfile_w}] $track $pin_phase]
  for {set pair 0} {$pair < $count} {incr pair} {
    set left [expr {$right - $channel - $regfile_w}]
    if {$left < $x_min - 1e-6} {
      error [format "macros: pair %d of the row at y %.3f starts at %.3f, left of %.3f" $pair $y $left $x_min]
    }
    put_macro [lindex $names [expr {2 * $pair}]] $left $y MY
    put_macro [lindex $names [expr {2 * $pair + 1}]] $right $y R0
    # Back-to-back macros stand at least a track apart. On the pin grid
    # the gap is otherwise 8 nm, under the M1 to M3 spacing of their
    # obstructions.
    set right [grid_floor [expr {$left - $regfile_w - $track}] $track $pin_phase]
  }
  return $left
}

# lower row flush with the bottom edge, from the record block to the right
# edge; upper row flush with the notch edge, half a pair short of the right
# edge and clear of the hit pins
set lower_x0 [place_row [lrange $staging 0 [expr {2 * $lower_pairs - 1}]] $core_y0 $lower_pairs $core_x1 $record_x1]
set upper_y [grid_floor [expr {$notch_core_y - $regfile_h}] $track 0.0]
set upper_x0 [place_row [lrange $staging [expr {2 * $lower_pairs}] end] $upper_y $upper_pairs \
  [expr {$core_x1 - $pitch / 2.0}] [expr {$notch_x + [hwp_hit_zone]}]]
puts [format "Macros: %d staging pairs on the bottom edge from x %.2f, %d on the notch edge from x %.2f to %.2f, channel %.3f um" \
  $lower_pairs $lower_x0 $upper_pairs $upper_x0 [expr {$core_x1 - $pitch / 2.0}] $channel]

# Taken in name order a staging port's three slices landed in two or three
# pairs far apart. Regroup them: each row is cut into runs of three
# neighbouring slots, and the slots left over in the two rows make the last
# port, chosen where they lie closest together.
set rows {}
foreach name $staging {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  dict lappend rows $y [list [hwp_um $x] [hwp_um $y] [$inst getOrient]]
}
lassign [lsort -integer [dict keys $rows]] lower_key upper_key
set lower [lsort -real -index 0 [dict get $rows $lower_key]]
set upper [lsort -real -index 0 [dict get $rows $upper_key]]
set upper_left [expr {[llength $upper] % 3}]
set lower_left [expr {[llength $lower] % 3}]
if {$upper_left + $lower_left != 3} {
  error "macros: rows of [llength $upper] and [llength $lower] slots leave no shared port"
}
set best {}
for {set j 0} {$j + $upper_left <= [llength $upper]} {incr j 3} {
  for {set k 0} {$k + $lower_left <= [llength $lower]} {incr k 3} {
    set chosen [concat [lrange $upper $j [expr {$j + $upper_left - 1}]] [lrange $lower $k [expr {$k + $lower_left - 1}]]]
    set xs [lmap slot $chosen {lindex $slot 0}]
    set cost [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    if {![llength $best] || $cost < [lindex $best 0]} {
      set best [list $cost $j $k]
    }
  }
}
lassign $best cost j k
set order {}
foreach row [list $upper $lower] from [list $j $k] count [list $upper_left $lower_left] {
  lappend order {*}[lreverse [lreplace $row $from [expr {$from + $count - 1}]]]
}
lappend order {*}[lrange $upper $j [expr {$j + $upper_left - 1}]] {*}[lrange $lower $k [expr {$k + $lower_left - 1}]]

# move every macro to its slot, location and orientation straight into the database
foreach name $staging slot $order {
  lassign $slot x y orient
  set inst [$block findInst $name]
  $inst setPlacementStatus PLACED
  $inst setOrient $orient
  $inst setLocation [hwp_dbu $x] [hwp_dbu $y]
  $inst setPlacementStatus FIRM
  puts [format "Macros: %-55s at (%.3f, %.3f) %s" [string map {\\ {}} $name] $x $y $orient]
}
