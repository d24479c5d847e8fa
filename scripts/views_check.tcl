# Abstract read back into a top

set root [pwd]
set views build/hwp/base/views
if {[info exists ::env(HWP_VIEWS_DIR)] && $::env(HWP_VIEWS_DIR) ne ""} {
  set views $::env(HWP_VIEWS_DIR)
}
set work build/views_check
if {[info exists ::env(HWP_VIEWS_WORK)] && $::env(HWP_VIEWS_WORK) ne ""} {
  set work $::env(HWP_VIEWS_WORK)
}
file mkdir $work

# set the die box of the outline at RTL freeze
set die_width 355.536
set die_height 213.300
set site 0.054
set row 0.270
set tolerance 0.001

set passed 0
set failed 0
proc check {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc finish {} {
  global passed failed
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0}]
}

# check every view is there
set missing {}
foreach name {hwp.gds hwp.lef hwp.v hwp_slow.lib hwp_fast.lib hwp_slow.spef hwp_fast.spef
              hwp_func.sdc hwp_shift.sdc hwp_bist.sdc hwp_pins.tsv} {
  set path [file join $views $name]
  if {![file exists $path] || [file size $path] == 0} {
    lappend missing $name
  } else {
    puts [format "Views: %-14s %12d bytes" $name [file size $path]]
  }
}
check views [expr {![llength $missing]}] "11 views expected in $views; missing or empty: $missing"
if {"hwp.lef" in $missing} {
  finish
}

# read the netlist's ports from its module header
set netlist_ports {}
if {"hwp.v" ni $missing} {
  set handle [open [file join $views hwp.v] r]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(wire|assign)\b} $line] || [regexp {^\s*\w+\s+\\?\S+\s*\($} $line]} break
    if {[regexp {^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;} $line -> direction msb lsb name]} {
      if {$msb eq ""} {
        dict set netlist_ports $name $direction
      } else {
        for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
          dict set netlist_ports "$name\[$bit\]" $direction
        }
      }
    }
  }
  close $handle
}

# read the abstract
set lef_dir [file join $::env(FLOW_HOME) platforms/asap7/lef]
read_lef [file join $lef_dir asap7_tech_1x_201209.lef]
read_lef [file join $lef_dir asap7sc7p5t_28_R_1x_220121a.lef]
read_lef [file join $views hwp.lef]
set tech [ord::get_db_tech]
set unit [$tech getDbUnitsPerMicron]
proc um {value} {
  global unit
  return [expr {double($value) / $unit}]
}
set master [[ord::get_db] findMaster hwp]
if {$master eq "NULL"} {
  check macro 0 "no MACRO hwp in hwp.lef"
  finish
}
set width [um [$master getWidth]]
set height [um [$master getHeight]]
check macro [expr {[$master getType] eq "BLOCK"}] "MACRO hwp of class [$master getType]"
check size [expr {abs($width - $die_width) < $tolerance && abs($height - $die_height) < $tolerance}] \
  "SIZE $width x $height um against the die box $die_width x $die_height um"

# derive the notch from the box as the floorplan does
set notch_x [expr {round($width / 2.0 / $site) * $site}]
set notch_y [expr {round($height / 2.0 / $row) * $row}]
set l_area [expr {$width * $height - ($width - $notch_x) * ($height - $notch_y)}]
puts [format "Views: L outline %.3f x %.3f um, notch from (%.3f, %.3f), %.1f um2" $width $height $notch_x $notch_y $l_area]

proc in_notch {x0 y0 x1 y1} {
  global notch_x notch_y width height tolerance
  return [expr {min($x1, $width) - max($x0, $notch_x) > $tolerance && min($y1, $height) - max($y0, $notch_y) > $tolerance}]
}

# find the edge that a pin shape touches
proc edge_of {x0 y0 x1 y1} {
  global notch_x notch_y width height tolerance
  if {$x0 < $tolerance} {
    return left
  }
  if {$y0 < $tolerance} {
    return bottom
  }
  if {$y1 > $height - $tolerance && $x1 <= $notch_x + $tolerance} {
    return top
  }
  if {abs($x1 - $notch_x) < $tolerance && $y0 >= $notch_y - $tolerance} {
    return notch_vertical
  }
  if {abs($y1 - $notch_y) < $tolerance && $x0 >= $notch_x - $tolerance} {
    return notch_horizontal
  }
  if {$x1 > $width - $tolerance} {
    return right
  }
  return inside
}

# collect the pin shapes
set signal {}
set supply {VDD {} VSS {}}
set supply_types {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set type [$mterm getSigType]
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
  if {$type in {POWER GROUND}} {
    dict set supply_types $name $type
    dict set supply $name $shapes
  } else {
    dict set signal $name [list [$mterm getIoType] $shapes]
  }
}
puts "Views: [dict size $signal] signal pins, supply pins [dict keys $supply_types]"
check supply_pins [expr {[dict get $supply_types VDD] eq "POWER" && [dict get $supply_types VSS] eq "GROUND"}] \
  "VDD as [dict get $supply_types VDD], VSS as [dict get $supply_types VSS]"

# compare the abstract's pins with the netlist's ports
set only_lef {}
set only_netlist {}
set directions {}
dict for {name entry} $signal {
  if {![dict exists $netlist_ports $name]} {
    lappend only_lef $name
  } elseif {[string toupper [dict get $netlist_ports $name]] ne [lindex $entry 0]} {
    lappend directions $name
  }
}
foreach name [dict keys $netlist_ports] {
  if {![dict exists $signal $name]} {
    lappend only_netlist $name
  }
}
check ports [expr {[dict size $netlist_ports] > 0 && ![llength $only_lef] && ![llength $only_netlist] && ![llength $directions]}] \
  "[dict size $netlist_ports] netlist ports; only in the LEF: [lrange $only_lef 0 3]; only in the netlist: [lrange $only_netlist 0 3]; direction differs: [lrange $directions 0 3]"

# place each port on its edge
set lanes [llength [lsearch -all [dict keys $signal] {hit_valid*}]]
set vertical_lanes [expr {($lanes + 1) / 2}]
proc expected_edge {name} {
  global vertical_lanes
  if {[regexp {^hit_(valid|ready|terms|attr)\[(\d+)\]$} $name -> field bit]} {
    set lane [expr {$bit / [dict get {valid 1 ready 1 terms 32 attr 192} $field]}]
    return [expr {$lane < $vertical_lanes ? "notch_vertical" : "notch_horizontal"}]
  }
  switch -glob -- $name {
    clk - rst_n {return notch_vertical}
    l1_* {return left}
    wave_* {return bottom}
    reg_* - scan_* - test_mode - bist_* {return top}
  }
  return unknown
}

# check each signal pin's edge and layer
set wrong_edge {}
set wrong_layer {}
set shape_count {}
set positions {}
foreach {name entry} $signal {
  set shapes [lindex $entry 1]
  if {[llength $shapes] != 1} {
    lappend shape_count "$name ([llength $shapes] shapes)"
  }
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    set edge [edge_of $x0 $y0 $x1 $y1]
    if {$edge ne [expected_edge $name]} {
      lappend wrong_edge "$name on $edge"
    }
    set direction [[$tech findLayer $layer] getDirection]
    set across [expr {$edge in {left right notch_vertical} ? "HORIZONTAL" : "VERTICAL"}]
    if {$layer ni {M4 M5 M6 M7} || $direction ne $across} {
      lappend wrong_layer "$name on $layer"
    }
    set along [expr {$edge in {left right notch_vertical} ? ($y0 + $y1) / 2.0 : ($x0 + $x1) / 2.0}]
    dict set positions $name [list $edge $along $layer]
    dict lappend edges $edge [list $along $x0 $y0 $x1 $y1 $layer]
  }
}
check pin_shapes [expr {![llength $shape_count]}] "one shape a pin; otherwise: [lrange $shape_count 0 3]"
check pin_edges [expr {![llength $wrong_edge]}] "[dict size $positions] pins on their edges; wrong: [lrange $wrong_edge 0 3]"
check pin_layers [expr {![llength $wrong_layer]}] "pins on M4 to M7, across their edge; wrong: [lrange $wrong_layer 0 3]"

# list the layers and span of each edge
set spans [open [file join $work pins_by_edge.tsv] w]
puts $spans "edge\tpins\tlayers\tfrom_um\tto_um"
foreach edge {left bottom notch_vertical notch_horizontal top right inside} {
  if {![dict exists $edges $edge]} continue
  set rows [dict get $edges $edge]
  set layers [lsort -unique [lmap item $rows {lindex $item 5}]]
  set vertical [expr {$edge in {left right notch_vertical}}]
  set low [tcl::mathfunc::min {*}[lmap item $rows {lindex $item [expr {$vertical ? 2 : 1}]}]]
  set high [tcl::mathfunc::max {*}[lmap item $rows {lindex $item [expr {$vertical ? 4 : 3}]}]]
  puts $spans [format "%s\t%d\t%s\t%.3f\t%.3f" $edge [llength $rows] [join $layers ,] $low $high]
  puts [format "Views: %-16s %5d pins on %-7s from %8.3f to %8.3f um" $edge [llength $rows] [join $layers ,] $low $high]
}
close $spans

# compare the pin order file with the abstract
set order_wrong {}
set order_rows 0
if {"hwp_pins.tsv" ni $missing} {
  set handle [open [file join $views hwp_pins.tsv] r]
  gets $handle header
  while {[gets $handle line] >= 0} {
    if {$line eq ""} continue
    incr order_rows
    lassign [split $line \t] edge along layer name
    if {![dict exists $positions $name]} {
      lappend order_wrong "$name not in the LEF"
      continue
    }
    lassign [dict get $positions $name] lef_edge lef_along lef_layer
    if {$edge ne $lef_edge || $layer ne $lef_layer || abs($along - $lef_along) > 0.002} {
      lappend order_wrong "$name ($edge $along $layer against $lef_edge [format %.3f $lef_along] $lef_layer)"
    }
  }
  close $handle
}
check pin_order [expr {$order_rows == [dict size $positions] && ![llength $order_wrong]}] \
  "$order_rows rows of hwp_pins.tsv against [dict size $positions] pins of the LEF; differing: [lrange $order_wrong 0 2]"

# check that nothing enters the notch
set intruders {}
foreach {name entry} $signal {
  foreach shape [lindex $entry 1] {
    if {[in_notch {*}[lrange $shape 1 4]]} {
      lappend intruders "pin $name"
    }
  }
}
foreach {name shapes} $supply {
  foreach shape $shapes {
    if {[in_notch {*}[lrange $shape 1 4]]} {
      lappend intruders "$name strap on [lindex $shape 0]"
    }
  }
}
set obstructions {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  set rect [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  dict lappend obstructions $layer $rect
  if {[in_notch {*}$rect]} {
    lappend intruders "obstruction on $layer"
  }
}
check notch [expr {![llength $intruders]}] "no pin, strap or obstruction in the notch; found: [lrange $intruders 0 3]"

# measure a union of rectangles within the L
proc union_area {rects} {
  global notch_x notch_y width height
  lappend rects [list $notch_x $notch_y $width $height]
  set xs [lsort -real -unique [concat {*}[lmap rect $rects {list [lindex $rect 0] [lindex $rect 2]}]]]
  set ys [lsort -real -unique [concat {*}[lmap rect $rects {list [lindex $rect 1] [lindex $rect 3]}]]]
  set notch [lindex $rects end]
  set rects [lrange $rects 0 end-1]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set cx [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2.0}]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set cy [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2.0}]
      if {$cx > $notch_x && $cy > $notch_y} continue
      if {$cx < 0 || $cy < 0 || $cx > $width || $cy > $height} continue
      foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        if {$cx > $x0 && $cx < $x1 && $cy > $y0 && $cy < $y1} {
          set area [expr {$area + ([lindex $xs $i+1] - [lindex $xs $i]) * ([lindex $ys $j+1] - [lindex $ys $j])}]
          break
        }
      }
    }
  }
  return $area
}

# check the routing layers are blocked over the whole L
set open_layers {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  set covered [expr {[dict exists $obstructions $layer] ? [union_area [dict get $obstructions $layer]] : 0.0}]
  if {abs($covered - $l_area) > 0.01} {
    lappend open_layers "$layer [format %.1f $covered] um2"
  }
}
check obstructions [expr {![llength $open_layers]}] \
  "M1 to M9 obstructed over the L ([format %.1f $l_area] um2); short: $open_layers; layers with obstructions: [lsort [dict keys $obstructions]]"

# check the layers of the supply pins
set supply_layers [lsort -unique [concat {*}[lmap {name shapes} $supply {lmap shape $shapes {lindex $shape 0}}]]]
check supply_layers [expr {[llength $supply_layers] && [lsearch -not -inline -all $supply_layers {M[89]}] eq ""}] \
  "VDD [llength [dict get $supply VDD]] and VSS [llength [dict get $supply VSS]] shapes on $supply_layers"

# Bumps alternate on a 50 um checkerboard from (25, 25), VDD first. Each 16 um
# pad over the L must find M9 pins of its rail under it, and its site must be
# free of the block's obstructions on the bump layer.
set bump_file [open [file join $work bumps.tsv] w]
puts $bump_file "x_um\ty_um\trail\tstraps"
set feeds {VDD 0 VSS 0}
set unfed {}
set covered_bumps {}
set bumps 0
for {set x 25.0} {$x < $width} {set x [expr {$x + 50.0}]} {
  for {set y 25.0} {$y < $height} {set y [expr {$y + 50.0}]} {
    if {$x > $notch_x && $y > $notch_y} continue
    incr bumps
    set rail [expr {round(($x - 25.0) / 50.0 + ($y - 25.0) / 50.0) % 2 ? "VSS" : "VDD"}]
    set pad [list [expr {max(0.0, $x - 8.0)}] [expr {max(0.0, $y - 8.0)}] [expr {min($width, $x + 8.0)}] [expr {min($height, $y + 8.0)}]]
    lassign $pad px0 py0 px1 py1
    set straps 0
    foreach shape [dict get $supply $rail] {
      lassign $shape layer x0 y0 x1 y1
      if {$layer ne "M9" || $x1 <= $px0 || $x0 >= $px1 || $y1 <= $py0 || $y0 >= $py1} continue
      incr straps
    }
    dict incr feeds $rail $straps
    if {!$straps} {
      lappend unfed "$rail ($x, $y)"
    }
    if {[dict exists $obstructions Pad]} {
      foreach rect [dict get $obstructions Pad] {
        lassign $rect x0 y0 x1 y1
        if {$x1 > $px0 && $x0 < $px1 && $y1 > $py0 && $y0 < $py1} {
          lappend covered_bumps "($x, $y)"
          break
        }
      }
    }
    puts $bump_file [format "%.0f\t%.0f\t%s\t%d" $x $y $rail $straps]
  }
}
close $bump_file
check bumps [expr {$bumps == 22 && ![llength $unfed]}] \
  "$bumps bumps over the L, each over M9 pins of its rail; without: $unfed"

# compare the feed points with the list that the sign-off analysis uses
set sources [file join $root signoff/hwp.sources.toml]
set listed {}
if {[file exists $sources]} {
  set handle [open $sources r]
  foreach line [split [read $handle] \n] {
    if {[regexp {^sources\.(VDD|VSS)\s*=\s*(.*)$} $line -> rail points]} {
      dict set listed $rail [regexp -all {\["M9"} $points]
    }
  }
  close $handle
}
check feed_points [expr {[dict exists $listed VDD] && [dict exists $listed VSS] && [dict get $listed VDD] == [dict get $feeds VDD] && [dict get $listed VSS] == [dict get $feeds VSS]}] \
  "straps under the bumps: VDD [dict get $feeds VDD], VSS [dict get $feeds VSS]; listed in hwp.sources.toml: $listed"
check bump_sites [expr {![llength $covered_bumps]}] \
  "bump sites free of obstructions on the Pad layer; covered: [llength $covered_bumps] [lrange $covered_bumps 0 2]"

# write a top that instantiates the block, as integration links it
set buses {}
foreach name [lsort -dictionary [dict keys $signal]] {
  set direction [string tolower [lindex [dict get $signal $name] 0]]
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
    set high [expr {[dict exists $buses $base] ? max($bit, [lindex [dict get $buses $base] 1]) : $bit}]
    dict set buses $base [list $direction $high]
  } else {
    dict set buses $name [list $direction -1]
  }
}
set top [file join $work hwp_top.v]
set handle [open $top w]
puts $handle "module hwp_top ([join [dict keys $buses] {, }]);"
dict for {base entry} $buses {
  lassign $entry direction high
  puts $handle [expr {$high < 0 ? "  $direction $base;" : "  $direction \[$high:0\] $base;"}]
}
puts $handle "  hwp u_hwp ([join [lmap base [dict keys $buses] {format .%s(%s) $base $base}] {, }]);"
puts $handle "endmodule"
close $handle
puts "Views: top written to $top with [dict size $buses] ports"

# place the block in an empty floorplan
read_verilog $top
link_design hwp_top
set margin 20.0
initialize_floorplan -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area [list 1 1 [expr {$width + 2 * $margin - 1}] [expr {$height + 2 * $margin - 1}]] -site asap7sc7p5t
set block [ord::get_db_block]
set inst [$block findInst u_hwp]
$inst setLocation [expr {round($margin * $unit)}] [expr {round($margin * $unit)}]
$inst setPlacementStatus FIRM
set box [$inst getBBox]
set connected 0
foreach iterm [$inst getITerms] {
  if {[$iterm getNet] ne "NULL"} {
    incr connected
  }
}
check top [expr {abs([um [$box getDX]] - $width) < $tolerance && abs([um [$box getDY]] - $height) < $tolerance && $connected == [dict size $signal]}] \
  [format "u_hwp placed at (%.3f, %.3f) to (%.3f, %.3f) um in a %.3f x %.3f um top, %d of %d signal pins connected" \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] \
    [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}] $connected [dict size $signal]]
finish
