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

# Each pair faces its pins (the left edge of the cell view) into a channel: the
# left macro is mirrored (MY), the right one is not. Pairs sit back to back.
# Channels under 14 um would lose their taps.
set pairs [expr {[llength $staging] / 2}]
set min_channel 14.0
set pair_min [expr {2 * $regfile_w + $min_channel}]

# upper row flush with the notch edge, right of the lane 2 and 3 pins
set hit_zone 48.0
set upper_room [expr {$core_x1 - ($notch_x + $hit_zone)}]
set upper_pairs [expr {int(floor($upper_room / $pair_min))}]
set lower_pairs [expr {$pairs - $upper_pairs}]
set lower_room [expr {$core_x1 - $core_x0}]
set channel [expr {$lower_room / $lower_pairs - 2 * $regfile_w}]
if {$channel < $min_channel} {
  error [format "macros: %d pairs leave a channel of %.2f um in the lower row" $lower_pairs $channel]
}
set channel [expr {floor($channel / $::hwp_site) * $::hwp_site}]
set pitch [expr {2 * $regfile_w + $channel}]

# check the bottom arm stack
set arm [expr {$notch_core_y - $core_y0}]
set middle [expr {$arm - 2 * $regfile_h}]
puts [format "Macros: bottom arm %.2f um = staging row %.2f + channel %.2f + staging row %.2f" \
  $arm $regfile_h $middle $regfile_h]
if {$middle < 20.0} {
  error [format "macros: the bottom arm leaves only %.2f um between the staging rows" $middle]
}

# place the pairs: upper row from the right end leftwards, then the lower row
# from the right end leftwards, so that neighbouring ports stay together
set index 0
# keep macro origins on the M4 track grid so that their pins sit on tracks
set track 0.048
set upper_y [expr {floor(($notch_core_y - $regfile_h) / $track) * $track}]
for {set pair 0} {$pair < $pairs} {incr pair} {
  if {$pair < $upper_pairs} {
    set x [expr {$core_x1 - ($pair + 1) * $pitch}]
    set y $upper_y
  } else {
    set x [expr {$core_x1 - ($pair - $upper_pairs + 1) * $pitch}]
    set y $core_y0
  }
  if {$pair == $pairs - 1 && $pair >= $upper_pairs} {
    set x $core_x0
  }
  put_macro [lindex $staging $index] $x $y MY
  put_macro [lindex $staging [expr {$index + 1}]] [expr {$x + $regfile_w + $channel}] $y R0
  incr index 2
}
puts [format "Macros: %d staging pairs on the notch edge, %d on the bottom edge, channel %.3f um" \
  $upper_pairs $lower_pairs $channel]

# record block: 2 x 2 on the left edge above the lower staging row, pins
# facing a shared channel
set record_channel 25.002
set record_gap 12.096
set record_y [expr {$core_y0 + $regfile_h + $record_gap}]
set column_x [list $core_x0 [expr {$core_x0 + $ram_w + $record_channel}]]
set orient {MY R0}
for {set i 0} {$i < 4} {incr i} {
  set column [expr {$i / 2}]
  set level [expr {$i % 2}]
  put_macro [lindex $record $i] [lindex $column_x $column] [expr {$record_y + $level * $ram_h}] [lindex $orient $column]
}
puts [format "Macros: record block at (%.3f, %.3f), %.3f x %.3f um, channel %.3f um" \
  $core_x0 $record_y [expr {2 * $ram_w + $record_channel}] [expr {2 * $ram_h}] $record_channel]
