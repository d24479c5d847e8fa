# Grid trim at the notch and in sparse areas

source [file join [file dirname [info script]] outline.tcl]

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set outline [hwp_outline]
dict with outline {}

# Where the virus current is low: over the record block. The binner, the write
# crossbar, the staging columns and the wave former keep the dense straps.
set record_x1 0
set record_y1 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
  set box [$inst getBBox]
  set record_x1 [expr {max($record_x1, [hwp_um [$box xMax]])}]
  set record_y1 [expr {max($record_y1, [hwp_um [$box yMax]])}]
}
set ::sparse [list [list {M5 M6 M7} [list 0 0 [expr {$record_x1 + 2.0}] $record_y1]]]
puts [format "Power: sparse straps over the record block, up to (%.1f, %.1f)" [expr {$record_x1 + 2.0}] $record_y1]

# Over a staging macro M6 is the only horizontal layer left to signals, and
# the write crossbar and the port logic cross both rows on it. Every second
# M6 pair comes out over the macros, whose own current comes in on M5. The
# cut reaches 1 um past each macro, so that no sliver of strap is left
# between back-to-back macros or next to the record block.
set staging_macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  set box [$inst getBBox]
  set x0 [expr {[hwp_um [$box xMin]] - 1.0}]
  set x1 [expr {[hwp_um [$box xMax]] + 1.0}]
  lappend ::sparse [list {M6} [list $x0 [hwp_um [$box yMin]] $x1 [hwp_um [$box yMax]]]]
  incr staging_macros
}
puts "Power: sparse M6 straps over $staging_macros staging macros"

# The rails on the last rows below and beside the notch stay whole, so the
# cut starts just past them.
set ::notch_zone [list [expr {$notch_core_x + 0.1}] [expr {$notch_core_y + 0.1}] $width $height]

set ::bucket [hwp_dbu 20.0]

proc rect_dbu {rect} {
  lmap value $rect {hwp_dbu $value}
}

# intervals of [from, to] left after cutting [cut_from, cut_to]
proc cut_interval {pieces cut_from cut_to} {
  set left {}
  foreach piece $pieces {
    lassign $piece from to
    if {$cut_to <= $from || $cut_from >= $to} {
      lappend left $piece
      continue
    }
    if {$cut_from > $from} {
      lappend left [list $from $cut_from]
    }
    if {$cut_to < $to} {
      lappend left [list $cut_to $to]
    }
  }
  return $left
}

proc remember_removed {layer x0 y0 x1 y1} {
  global removed bucket
  for {set bx [expr {$x0 / $bucket}]} {$bx <= $x1 / $bucket} {incr bx} {
    for {set by [expr {$y0 / $bucket}]} {$by <= $y1 / $bucket} {incr by} {
      lappend removed($layer,$bx,$by) [list $x0 $y0 $x1 $y1]
    }
  }
}

proc overlaps_removed {layer x0 y0 x1 y1} {
  global removed bucket
  for {set bx [expr {$x0 / $bucket}]} {$bx <= $x1 / $bucket} {incr bx} {
    for {set by [expr {$y0 / $bucket}]} {$by <= $y1 / $bucket} {incr by} {
      if {![info exists removed($layer,$bx,$by)]} continue
      foreach rect $removed($layer,$bx,$by) {
        lassign $rect rx0 ry0 rx1 ry1
        if {$x0 < $rx1 && $x1 > $rx0 && $y0 < $ry1 && $y1 > $ry0} {
          return 1
        }
      }
    }
  }
  return 0
}

# number the straps of each net and layer, so that every second pair thins out
array set lines {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getWireShapeType] ne "STRIPE"} continue
      set layer [[$box getTechLayer] getName]
      if {$layer ni {M5 M6 M7}} continue
      set vertical [expr {[$box getDY] > [$box getDX]}]
      lappend lines($name,$layer) [expr {$vertical ? [$box xCenter] : [$box yCenter]}]
    }
  }
}
foreach key [array names lines] {
  set lines($key) [lsort -integer -unique $lines($key)]
}

set notch [rect_dbu $::notch_zone]
set sparse {}
foreach area $::sparse {
  lassign $area layers rect
  foreach layer $layers {
    dict lappend sparse $layer [rect_dbu $rect]
  }
}
set cut_straps 0
set cut_vias 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [$box getTechLayer]
      set layer_name [$layer getName]
      set type [$box getWireShapeType]
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      set vertical [expr {$y1 - $y0 > $x1 - $x0}]
      set cuts [list $notch]
      if {[info exists lines($name,$layer_name)] && $type eq "STRIPE"} {
        set centre [expr {$vertical ? ($x0 + $x1) / 2 : ($y0 + $y1) / 2}]
        set line [lsearch -integer -sorted $lines($name,$layer_name) $centre]
        if {$line < 0} {
          error "pdn_trim: $name strap on $layer_name at $centre is not numbered"
        }
        if {$line % 2 == 1 && [dict exists $sparse $layer_name]} {
          lappend cuts {*}[dict get $sparse $layer_name]
        }
      }
      if {$vertical} {
        set pieces [list [list $y0 $y1]]
      } else {
        set pieces [list [list $x0 $x1]]
      }
      foreach rect $cuts {
        lassign $rect rx0 ry0 rx1 ry1
        if {$x1 <= $rx0 || $x0 >= $rx1 || $y1 <= $ry0 || $y0 >= $ry1} continue
        if {$vertical} {
          set pieces [cut_interval $pieces $ry0 $ry1]
        } else {
          set pieces [cut_interval $pieces $rx0 $rx1]
        }
      }
      if {$pieces eq [list [list [expr {$vertical ? $y0 : $x0}] [expr {$vertical ? $y1 : $x1}]]]} continue

      # replace the box by what is left, and remember the rest
      odb::dbSBox_destroy $box
      incr cut_straps
      set kept [expr {$vertical ? $y0 : $x0}]
      foreach piece $pieces {
        lassign $piece from to
        if {$vertical} {
          odb::dbSBox_create $swire $layer $x0 $from $x1 $to $type
          if {$from > $kept} { remember_removed $layer_name $x0 $kept $x1 $from }
        } else {
          odb::dbSBox_create $swire $layer $from $y0 $to $y1 $type
          if {$from > $kept} { remember_removed $layer_name $kept $y0 $from $y1 }
        }
        set kept $to
      }
      set end [expr {$vertical ? $y1 : $x1}]
      if {$kept < $end} {
        if {$vertical} {
          remember_removed $layer_name $x0 $kept $x1 $end
        } else {
          remember_removed $layer_name $kept $y0 $end $y1
        }
      }
    }
  }
}

# drop the vias that landed on removed metal or in the notch
lassign $notch nx0 ny0 nx1 ny1
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      set drop [expr {$x1 > $nx0 && $y1 > $ny0}]
      foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
        if {!$drop && [overlaps_removed [$layer getName] $x0 $y0 $x1 $y1]} {
          set drop 1
        }
      }
      if {$drop} {
        odb::dbSBox_destroy $box
        incr cut_vias
      }
    }
  }
}
puts "Power: $cut_straps straps trimmed, $cut_vias vias removed at the notch and in sparse areas"

# supply pins on what is left of the M9 straps
set m9 [$tech findLayer M9]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
  }
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  $bterm setSpecial
  set count 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m9} continue
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $m9 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $pin setPlacementStatus FIRM
      incr count
    }
  }
  puts "Power: $name has $count pins on M9"
}
