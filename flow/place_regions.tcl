# Staging port regions

source [file join [file dirname [info script]] outline.tcl]

set block [ord::get_db_block]
set outline [hwp_outline]
dict with outline {}

# Each staging port keeps its queue and read logic in the channels that its
# three macros face, and in a slab of the channel between the rows over them.
# The slab grows until the port fills its region to HWP_PORT_DENSITY, which
# leaves the rest for repair and tree buffers, but a strip of at least
# HWP_PORT_GAP stays free between the slabs for the write crossbar and the row
# reads. The regions hold for global placement alone (place_release.tcl).
set density $::env(HWP_PORT_DENSITY)
set gap $::env(HWP_PORT_GAP)
set halo 2.0
set regfile_w 8.36
set regfile_h 33.6

# find the staging macros by port and row
set slots {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  if {![regexp {g_port\\?\[(\d+)\\?\]} [$inst getName] -> port]} {
    error "regions: no port in [$inst getName]"
  }
  set box [$inst getBBox]
  lappend slots [list $port [hwp_um [$box xMin]] [hwp_um [$box yMin]] [hwp_um [$box xMax]] [$inst getOrient]]
}
set rows [lsort -real -unique [lmap slot $slots {lindex $slot 2}]]
if {[llength $rows] != 2} {
  error "regions: staging macros on [llength $rows] rows"
}
lassign $rows lower_y upper_y
set middle_y0 [expr {$lower_y + $regfile_h}]
set middle_y1 $upper_y

proc snap_x {x} {
  set origin $::hwp_margin
  expr {$origin + round(($x - $origin) / $::hwp_site) * $::hwp_site}
}
proc snap_y {y} {
  set origin $::hwp_margin
  expr {$origin + round(($y - $origin) / $::hwp_row) * $::hwp_row}
}

# split the channels: one between a port's own pair is all its own, a shared one is cut in the middle
set channels {}
set spans {}
foreach slot $slots {
  lassign $slot port x0 y0 x1 orient
  set partner {}
  foreach other $slots {
    lassign $other other_port ox0 oy0 ox1 other_orient
    if {abs($oy0 - $y0) > 0.01 || $other_orient eq $orient} continue
    if {$orient eq "MY" && $ox0 > $x1 && (![llength $partner] || $ox0 < [lindex $partner 1])} {
      set partner $other
    }
    if {$orient eq "R0" && $ox1 < $x0 && (![llength $partner] || $ox1 > [lindex $partner 3])} {
      set partner $other
    }
  }
  if {![llength $partner]} {
    error "regions: staging macro of port $port at $x0 faces no macro"
  }
  lassign $partner partner_port px0 py0 px1
  set shared [expr {$partner_port != $port}]
  if {$orient eq "MY"} {
    set cx0 $x1
    set cx1 [expr {$shared ? ($x1 + $px0) / 2.0 : $px0}]
  } else {
    if {!$shared} {
      set cx0 $x0
      set cx1 $x0
    } else {
      set cx0 [expr {($px1 + $x0) / 2.0}]
      set cx1 $x0
    }
  }
  set usable [expr {max(0.0, $cx1 - $cx0 - $halo * ($shared ? 1 : 2)) * $regfile_h}]
  if {$cx1 > $cx0} {
    dict lappend channels $port [list [snap_x $cx0] [snap_y $y0] [snap_x $cx1] [snap_y [expr {$y0 + $regfile_h}]] $usable]
  }
  set row [expr {$y0 == $lower_y ? "lower" : "upper"}]
  foreach x [list $x0 $x1 $cx0 $cx1] {
    dict lappend spans $port,$row $x
  }
}

# collect the cells of each port
set port_of {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  if {[regexp {^u_staging\.g_port\\?\[(\d+)\\?\]\.u_port/} [$inst getName] -> port]} {
    dict set port_of $inst $port
  }
}

proc loads_of {inst} {
  set loads {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        lappend loads [$other getInst]
      }
    }
  }
  return $loads
}

# Leave the granule store out: it is read by the wave former in the same
# cycle, over a tree that follows the former rather than the macros. Out go
# the store registers, the logic they feed, and the logic that feeds nothing
# else, such as the bin decode and the write enables.
set loose {}
set front {}
dict for {inst port} $port_of {
  if {[string match {*/granule_store\[*} [string map {\\ {}} [$inst getName]]]} {
    dict set loose $inst 1
    lappend front $inst
  }
}
while {[llength $front]} {
  set next {}
  foreach inst $front {
    foreach load [loads_of $inst] {
      if {![dict exists $port_of $load] || [dict exists $loose $load] || [[$load getMaster] isSequential]} continue
      dict set loose $load 1
      lappend next $load
    }
  }
  set front $next
}

# Leave free the read match and the clock gate enables too: they end at the
# pick registers and clock gates of the port, but start at the read address
# from the wave former, and the gates take their clock early in the tree.
set front {}
dict for {inst port} $port_of {
  set name [string map {\\ {}} [$inst getName]]
  if {[string match {*/pick_*} $name] || [string match ICG* [[$inst getMaster] getName]]} {
    lappend front $inst
  }
}
while {[llength $front]} {
  set next {}
  foreach inst $front {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm isClocked]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      foreach other [$net getITerms] {
        if {![$other isOutputSignal]} continue
        set driver [$other getInst]
        if {![dict exists $port_of $driver] || [dict exists $loose $driver] || [[$driver getMaster] isSequential]} continue
        dict set loose $driver 1
        lappend next $driver
      }
    }
  }
  set front $next
}

# Leave free the first gates on the shared read and write buses as well, whose
# inputs all come from outside the port. Placement repair merges such gates of
# different ports, and one of them then feeds the other ports from its region.
dict for {inst port} $port_of {
  if {[dict exists $loose $inst] || [[$inst getMaster] isSequential]} continue
  set outer 1
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [dict exists $port_of [$other getInst]] \
          && [dict get $port_of [$other getInst]] == $port} {
        set outer 0
      }
    }
  }
  if {$outer} {
    dict set loose $inst 1
  }
}

# free the logic that feeds free cells alone
set changed 1
while {$changed} {
  set changed 0
  dict for {inst port} $port_of {
    if {[dict exists $loose $inst] || [[$inst getMaster] isSequential]} continue
    set loads [loads_of $inst]
    if {![llength $loads]} continue
    set inner 1
    foreach load $loads {
      if {![dict exists $loose $load]} {
        set inner 0
        break
      }
    }
    if {$inner} {
      dict set loose $inst 1
      set changed 1
    }
  }
}

# sum the cell area that each region holds
set cells {}
set members {}
set count {}
dict for {inst port} $port_of {
  if {[dict exists $loose $inst]} continue
  set master [$inst getMaster]
  dict lappend members $port $inst
  dict incr count $port
  if {![dict exists $cells $port]} {
    dict set cells $port 0.0
  }
  dict set cells $port [expr {[dict get $cells $port] + [hwp_um [$master getWidth]] * [hwp_um [$master getHeight]]}]
}
puts "Regions: [dict size $loose] cells of the granule stores, read match and bus inputs left free"
if {[dict size $cells] != [dict size $channels]} {
  error "regions: cells of [dict size $cells] staging ports found, the netlist must keep the port hierarchy"
}

# size each slab for the density, within the room between the rows
set most [expr {($middle_y1 - $middle_y0 - $gap) / 2.0}]
foreach port [lsort -integer [dict keys $channels]] {
  set usable 0.0
  foreach box [dict get $channels $port] {
    set usable [expr {$usable + [lindex $box 4]}]
  }
  set width 0.0
  set slab_rows {}
  foreach row {lower upper} {
    if {![dict exists $spans $port,$row]} continue
    set xs [dict get $spans $port,$row]
    set sx0 [tcl::mathfunc::min {*}$xs]
    set sx1 [tcl::mathfunc::max {*}$xs]
    set width [expr {$width + $sx1 - $sx0}]
    lappend slab_rows [list $row $sx0 $sx1]
  }
  set area [dict get $cells $port]
  set need [expr {$area / $density}]
  set height [expr {$halo + max(0.0, $need - $usable) / $width}]
  set height [expr {min(max($height, 2 * $halo), $most)}]

  set region [odb::dbRegion_create $block staging_port_$port]
  set boxes {}
  foreach box [dict get $channels $port] {
    lappend boxes [lrange $box 0 3]
  }
  foreach slab $slab_rows {
    lassign $slab row sx0 sx1
    if {$row eq "lower"} {
      lappend boxes [list [snap_x $sx0] [snap_y $middle_y0] [snap_x $sx1] [snap_y [expr {$middle_y0 + $height}]]]
    } else {
      lappend boxes [list [snap_x $sx0] [snap_y [expr {$middle_y1 - $height}]] [snap_x $sx1] [snap_y $middle_y1]]
    }
  }
  set room 0.0
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    odb::dbBox_create $region [hwp_dbu $bx0] [hwp_dbu $by0] [hwp_dbu $bx1] [hwp_dbu $by1]
    set room [expr {$room + ($bx1 - $bx0) * ($by1 - $by0)}]
  }

  # put every cell of the port in the region's group
  set group [odb::dbGroup_create $region staging_port_$port]
  foreach inst [dict get $members $port] {
    $group addInst $inst
  }
  puts [format "Regions: port %d, %d cells of %.0f um2 in %d boxes of %.0f um2 (%.0f um2 clear of macros), slab %.1f um" \
    $port [dict get $count $port] $area [llength $boxes] $room [expr {$usable + $width * ($height - $halo)}] $height]
}
