# Bump feed points

# VDD and VSS bumps alternate on a 50 um checkerboard from (25, 25), VDD first.
# A bump whose centre lies over the L feeds every M9 strap of its net that runs
# under the part of its 16 um pad over the die, at one point a strap. Writes a
# source file for each rail and the list for sign-off's power.sources.

source [file join [file dirname [info script]] outline.tcl]

set block [ord::get_db_block]
set outline [hwp_outline]
dict with outline {}
set bump_pitch 50.0
set bump_first 25.0
set pad_half 8.0

proc over_l {x y} {
  upvar outline outline
  dict with outline {}
  if {$x < 0 || $y < 0 || $x > $width || $y > $height} {
    return 0
  }
  return [expr {!($x > $notch_x && $y > $notch_y)}]
}

# M9 straps of each rail
set m9 [[[ord::get_db] getTech] findLayer M9]
foreach name {VDD VSS} {
  set straps($name) {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m9} continue
      lappend straps($name) [list [hwp_um [$box xMin]] [hwp_um [$box yMin]] [hwp_um [$box xMax]] [hwp_um [$box yMax]]]
    }
  }
}

foreach name {VDD VSS} {
  set points($name) {}
  set bumps($name) 0
}
for {set i 0} {$bump_first + $i * $bump_pitch < $width} {incr i} {
  for {set j 0} {$bump_first + $j * $bump_pitch < $height} {incr j} {
    set x [expr {$bump_first + $i * $bump_pitch}]
    set y [expr {$bump_first + $j * $bump_pitch}]
    if {![over_l $x $y]} continue
    set name [expr {($i + $j) % 2 ? "VSS" : "VDD"}]
    incr bumps($name)

    # pad less what overhangs the die
    set px0 [expr {max(0.0, $x - $pad_half)}]
    set py0 [expr {max(0.0, $y - $pad_half)}]
    set px1 [expr {min($width, $x + $pad_half)}]
    set py1 [expr {min($height, $y + $pad_half)}]
    foreach strap $straps($name) {
      lassign $strap sx0 sy0 sx1 sy1
      if {$sx1 <= $px0 || $sx0 >= $px1 || $sy1 <= $py0 || $sy0 >= $py1} continue
      set fx [expr {($sx0 + $sx1) / 2.0}]
      set fy [expr {min(max($y, $sy0), $sy1)}]
      lappend points($name) [list $fx $fy]
    }
  }
}

# source files and the sign-off list
set voltage [dict create VDD [lindex $::env(PWR_NETS_VOLTAGES) 1] VSS [lindex $::env(GND_NETS_VOLTAGES) 1]]
set toml [open [file join $::env(RESULTS_DIR) power_sources.toml] w]
puts $toml "# Bump feed points on the M9 straps, written by flow/bumps.tcl from the final grid"
puts $toml "\[power\]"
foreach name {VDD VSS} {
  set handle [open [file join $::env(RESULTS_DIR) bumps_$name.vsrc] w]
  set entries {}
  foreach point $points($name) {
    lassign $point fx fy
    puts $handle [format "%.3f, %.3f, 1.6, %s" $fx $fy [dict get $voltage $name]]
    lappend entries [format {["M9", %.3f, %.3f]} $fx $fy]
  }
  close $handle
  puts $toml "sources.$name = \[[join $entries {, }]\]"
  puts [format "Bumps: %s %d bumps over the L, %d feed points on M9" $name $bumps($name) [llength $points($name)]]
}
close $toml
