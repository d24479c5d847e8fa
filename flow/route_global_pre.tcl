# Notch edge strip

source [file join [file dirname [info script]] outline.tcl]

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set outline [hwp_outline]
dict with outline {}

# Close the 100 nm strip along the notch edges that the floorplan's
# obstruction leaves open. The router ran wires in it, inside the notch (run
# rc6). Placement keeps the strip open, since its congestion estimate
# placed rc6 with it. The layers of an edge's pins stay open along that
# edge, because each pin ends on the notch edge and an obstruction there
# shorts it (run notch2).
set margin [hwp_dbu 0.1]
set x0 [hwp_dbu $notch_x]
set y0 [hwp_dbu $notch_y]
set x1 [hwp_dbu $width]
set y1 [hwp_dbu $height]
set pin_layers {vertical {} horizontal {}}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box xMax] == $x0 && [$box yMin] >= $y0} {
        dict lappend pin_layers vertical $layer
      } elseif {[$box yMax] == $y0 && [$box xMin] >= $x0} {
        dict lappend pin_layers horizontal $layer
      }
    }
  }
}
set strips 0
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set name [$layer getName]
  if {$name ni [dict get $pin_layers vertical]} {
    odb::dbObstruction_create $block $layer $x0 $y0 [expr {$x0 + $margin}] $y1
    incr strips
  }
  if {$name ni [dict get $pin_layers horizontal]} {
    odb::dbObstruction_create $block $layer $x0 $y0 $x1 [expr {$y0 + $margin}]
    incr strips
  }
}
puts [format "Notch: %d obstructions close the strip along the notch edges before routing, open for pins on %s and %s" \
  $strips [lsort -unique [dict get $pin_layers vertical]] [lsort -unique [dict get $pin_layers horizontal]]]
