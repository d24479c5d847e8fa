# Floorplan and scan check

# Run in OpenROAD from the project root:
#   openroad -exit scripts/check_floorplan.tcl
# HWP_CHECK_DEF names the placed layout and HWP_CHECK_CHAINS the chain order;
# both default to the flow's files under build/flow. Exits 1 on any failure.

set root [pwd]
set results [file join $root build/flow/results/asap7/hwp/base]
set layout [file join $results 3_place.def]
if {[info exists ::env(HWP_CHECK_DEF)]} {
  set layout $::env(HWP_CHECK_DEF)
}
set chain_file [file join $results scan_chains.tsv]
if {[info exists ::env(HWP_CHECK_CHAINS)]} {
  set chain_file $::env(HWP_CHECK_CHAINS)
}
set config [file join $root flow/config.mk]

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

foreach path [list $layout $chain_file $config] {
  if {![file exists $path]} {
    check inputs 0 "missing $path"
    finish
  }
}

# read the kit views and the layout
set lef_dir [file join $::env(FLOW_HOME) platforms/asap7/lef]
read_lef [file join $lef_dir asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  read_lef [file join $lef_dir asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
read_lef [file join $lef_dir fakeregfile_128x64.lef]
read_lef [file join $lef_dir fakeram7_64x256.lef]
read_def $layout
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
proc um {value} {
  global unit
  return [expr {double($value) / $unit}]
}

# flow settings
set settings {}
set handle [open $config r]
while {[gets $handle line] >= 0} {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $handle

# outline: a 5:3 box less its top-right quarter
set die [$block getDieArea]
set width [um [$die xMax]]
set height [um [$die yMax]]
set notch_x [expr {round($width / 2.0 / 0.054) * 0.054}]
set notch_y [expr {round($height / 2.0 / 0.27) * 0.27}]
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set margin $core_x0
set l_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - ($core_x1 - ($notch_x - $margin)) * ($core_y1 - ($notch_y - $margin))}]
check outline [expr {abs($width / $height - 5.0 / 3.0) < 0.01}] \
  [format "box %.2f x %.2f um, notch from (%.2f, %.2f)" $width $height $notch_x $notch_y]

# utilization over the L
set cells 0.0
set macros 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getType] eq "BLOCK"} {
    set macros [expr {$macros + $area}]
  } else {
    set cells [expr {$cells + $area}]
  }
}
set utilization [expr {100.0 * ($cells + $macros) / $l_area}]
check utilization [expr {$utilization >= 55.0 && $utilization <= 70.0}] \
  [format "%.1f %% of the L core (cells %.0f, macros %.0f, L %.0f um2; 55 to 70 %%)" $utilization $cells $macros $l_area]

# nothing of the block in the notch
proc in_notch {x0 y0 x1 y1} {
  global notch_x notch_y
  expr {$x1 > $notch_x + 1e-6 && $y1 > $notch_y + 1e-6}
}
set intruders {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[in_notch [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]} {
    lappend intruders [$inst getName]
  }
}
check notch_cells [expr {![llength $intruders]}] "[llength $intruders] instances in the notch [lrange $intruders 0 2]"

set rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[in_notch [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]} {
    incr rows
  }
}
check notch_rows [expr {$rows == 0}] "$rows rows reach into the notch"

set shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[in_notch [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]} {
        incr shapes
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set box [$wire getBBox]
    if {$box ne "NULL" && [in_notch [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]} {
      incr shapes
    }
  }
}
check notch_wires [expr {$shapes == 0}] "$shapes wire shapes in the notch"

set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[um [$box xMin]] <= $notch_x + 0.2 && [um [$box yMin]] <= $notch_y + 0.2 && \
      [um [$box xMax]] >= $width - 1e-6 && [um [$box yMax]] >= $height - 1e-6} {
    lappend blocked [[$box getTechLayer] getName]
  }
}
set missing {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  if {$layer ni $blocked} {
    lappend missing $layer
  }
}
check notch_obstructions [expr {![llength $missing]}] "routing obstructions over the notch on M1-M9, missing: $missing"

# macros: orientation, facing pairs, edges and keep-outs
set regfiles {}
set rams {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  set box [$inst getBBox]
  set entry [list [$inst getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [$inst getOrient]]
  if {$name eq "fakeregfile_128x64"} {
    lappend regfiles $entry
  } elseif {$name eq "fakeram7_64x256"} {
    lappend rams $entry
  }
}
check macro_count [expr {[llength $regfiles] == 24 && [llength $rams] == 4}] \
  "[llength $regfiles] fakeregfile_128x64 and [llength $rams] fakeram7_64x256"

set unpaired {}
set narrow {}
foreach entry $regfiles {
  lassign $entry name x0 y0 x1 y1 orient
  if {$orient eq "R0"} continue
  if {$orient ne "MY"} {
    lappend unpaired "$name ($orient)"
    continue
  }
  set partner ""
  foreach other $regfiles {
    lassign $other other_name ox0 oy0 ox1 oy1 other_orient
    if {$other_orient eq "R0" && abs($oy0 - $y0) < 0.01 && $ox0 > $x1 && ($partner eq "" || $ox0 < [lindex $partner 1])} {
      set partner $other
    }
  }
  if {$partner eq ""} {
    lappend unpaired $name
  } elseif {[lindex $partner 1] - $x1 < 14.0} {
    lappend narrow $name
  }
}
set mirrored [llength [lsearch -all -index 5 $regfiles MY]]
check staging_pairs [expr {$mirrored == 12 && ![llength $unpaired] && ![llength $narrow]}] \
  "$mirrored MY macros facing an R0 one across a channel of 14 um or more; unpaired [lrange $unpaired 0 2], narrow [lrange $narrow 0 2]"

set stray {}
foreach entry $regfiles {
  lassign $entry name x0 y0 x1 y1
  if {abs($y0 - $core_y0) > 0.01 && abs($y1 - ($notch_y - $margin)) > 0.1} {
    lappend stray $name
  }
}
check staging_rows [expr {![llength $stray]}] "staging macros flush with the bottom edge or the notch edge; off: [lrange $stray 0 2]"

set ram_ok [expr {[llength $rams] == 4}]
set columns {}
foreach entry $rams {
  lassign $entry name x0 y0 x1 y1 orient
  dict lappend columns $orient $x0
}
if {[dict exists $columns MY] && [dict exists $columns R0]} {
  set left [lsort -unique -real [dict get $columns MY]]
  set right [lsort -unique -real [dict get $columns R0]]
  set channel [expr {[lindex $right 0] - [lindex $left 0] - 33.25}]
  set ram_ok [expr {$ram_ok && [llength $left] == 1 && [llength $right] == 1 && abs([lindex $left 0] - $core_x0) < 0.01 && $channel >= 20.0}]
} else {
  set ram_ok 0
  set channel 0
}
set ram_bottom [tcl::mathfunc::min {*}[concat 1e9 [lmap entry $rams {lindex $entry 2}]]]
set ram_ok [expr {$ram_ok && abs($ram_bottom - $core_y0) < 0.01}]
check record_block $ram_ok [format "2 x 2 in the lower left corner (bottom at %.2f um), MY column facing R0 across %.2f um" $ram_bottom $channel]

# staging pin centres half-way between M5 tracks and macro rows on M4 tracks
set off_track {}
foreach entry $regfiles {
  lassign $entry name x0 y0 x1 y1 orient
  set pin_x [expr {$orient eq "MY" ? $x1 - 0.012 : $x0 + 0.012}]
  set x_error [expr {abs(($pin_x - 0.036) / 0.048 - round(($pin_x - 0.036) / 0.048))}]
  set y_error [expr {abs($y0 / 0.048 - round($y0 / 0.048))}]
  if {$x_error > 0.01 || $y_error > 0.01} {
    lappend off_track $name
  }
}
check staging_pin_tracks [expr {[llength $regfiles] && ![llength $off_track]}] \
  "staging pin centres between M5 tracks and rows on M4 tracks; off: [lrange $off_track 0 2]"

# staging ports: queue and read registers by their own macros
set port_x {}
foreach entry $regfiles {
  lassign $entry name x0 y0 x1
  if {[regexp {g_port\\?\[(\d+)\\?\]} $name -> port]} {
    dict lappend port_x $port [expr {($x0 + $x1) / 2.0}]
  }
}
set register_x {}
foreach inst [$block getInsts] {
  if {[regexp {^u_staging\.g_port\\?\[(\d+)\\?\]\.u_port[./](g_wait|head_attr|last_attr)} [$inst getName] -> port]} {
    lassign [$inst getLocation] x y
    dict lappend register_x $port [um $x]
  }
}
set scattered {}
set spread_max 0.0
dict for {port xs} $register_x {
  set mean [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set sum 0.0
  foreach x $xs {
    set sum [expr {$sum + ($x - $mean) ** 2}]
  }
  set spread [expr {sqrt($sum / [llength $xs])}]
  set macros [dict get $port_x $port]
  set offset [expr {abs($mean - [tcl::mathop::+ {*}$macros] / [llength $macros])}]
  set spread_max [expr {max($spread_max, $spread)}]
  if {$spread > 25.0 || $offset > 10.0} {
    lappend scattered [format "%s (%.0f um off, sd %.0f um)" $port $offset $spread]
  }
}
check staging_ports [expr {[dict size $register_x] == 8 && ![llength $scattered]}] \
  [format "%d ports with queue and read registers within 10 um of their macros in x, sd at most %.1f um (25); off: %s" \
    [dict size $register_x] $spread_max [lrange $scattered 0 2]]

set edges {}
foreach entry [concat $regfiles $rams] {
  lassign $entry name x0 y0 x1 y1
  set top_edge [expr {$x0 < $notch_x - $margin ? $core_y1 : $notch_y - $margin}]
  set right_edge [expr {$y1 > $notch_y - $margin ? $notch_x - $margin : $core_x1}]
  foreach gap [list [expr {$x0 - $core_x0}] [expr {$y0 - $core_y0}] [expr {$right_edge - $x1}] [expr {$top_edge - $y1}]] {
    if {$gap > 0.1 && $gap < 14.0} {
      lappend edges $name
      break
    }
  }
}
check macro_edges [expr {![llength $edges]}] "macros flush with a core edge or 14 um from it; off: [lrange $edges 0 2]"

set crowded 0
set halo 1.9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  set cx0 [um [$box xMin]]
  set cy0 [um [$box yMin]]
  set cx1 [um [$box xMax]]
  set cy1 [um [$box yMax]]
  foreach entry [concat $regfiles $rams] {
    lassign $entry name x0 y0 x1 y1
    if {$cx1 > $x0 - $halo && $cx0 < $x1 + $halo && $cy1 > $y0 - $halo && $cy0 < $y1 + $halo} {
      incr crowded
      break
    }
  }
}
check macro_keepout [expr {$crowded == 0}] "$crowded cells within $halo um of a macro"

# pins by edge
proc pin_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    return {}
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [[$box getTechLayer] getName]]
    }
  }
  return {}
}

proc edge_of {box} {
  global width height notch_x notch_y
  lassign $box x0 y0 x1 y1
  if {$x0 < 0.01} { return left }
  if {$y0 < 0.01} { return bottom }
  if {$y1 > $height - 0.01 && $x1 <= $notch_x} { return top_left }
  if {abs($x1 - $notch_x) < 0.01 && $y0 >= $notch_y} { return notch_vertical }
  if {abs($y1 - $notch_y) < 0.01 && $x0 >= $notch_x} { return notch_horizontal }
  return other
}

set wrong {}
set layers {}
set lanes 0
foreach bterm [$block getBTerms] {
  if {[string match {hit_valid*} [$bterm getName]]} {
    incr lanes
  }
}
set vertical_lanes [expr {($lanes + 1) / 2}]
set count 0
set ram_y0 [tcl::mathfunc::min {*}[lmap entry $rams {lindex $entry 2}]]
set ram_y1 [tcl::mathfunc::max {*}[lmap entry $rams {lindex $entry 4}]]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  incr count
  set box [pin_box $name]
  if {![llength $box]} {
    lappend wrong "$name (no pin)"
    continue
  }
  dict incr layers [lindex $box 4]
  set edge [edge_of $box]
  set ok 0
  if {[regexp {^hit_\w+\[(\d+)\]$} $name -> bit]} {
    switch -glob -- $name {
      hit_attr* { set lane [expr {$bit / 192}] }
      hit_terms* { set lane [expr {$bit / 32}] }
      default { set lane $bit }
    }
    if {$lane < $vertical_lanes} {
      set ok [expr {$edge eq "notch_vertical"}]
    } else {
      set ok [expr {$edge eq "notch_horizontal" && [lindex $box 0] <= $notch_x + 50.0}]
    }
  } elseif {$name in {clk rst_n}} {
    set ok [expr {$edge eq "notch_vertical" && [lindex $box 1] <= $notch_y + 10.0}]
  } elseif {[string match l1_* $name]} {
    set ok [expr {$edge eq "left" && [lindex $box 1] >= $ram_y0 && [lindex $box 3] <= $ram_y1}]
  } elseif {[string match wave_* $name]} {
    set ok [expr {$edge eq "bottom" && [lindex $box 2] <= $notch_x}]
  } elseif {[regexp {^(reg_|scan_|test_mode|bist_)} $name]} {
    set ok [expr {$edge eq "top_left"}]
  }
  if {!$ok} {
    lappend wrong "$name ($edge)"
  }
}
check pin_sides [expr {![llength $wrong]}] "$count ports on their edges, wave outputs left of the notch; wrong: [lrange $wrong 0 3]"

# pin shapes at the layer's minimum width, centred on a track
set pin_grid {M4 {0.012 0.048 0.024} M5 {0.012 0.048 0.024} M6 {0.016 0.064 0.032} M7 {0.016 0.064 0.032}}
set bad_shapes {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set box [pin_box [$bterm getName]]
  if {![llength $box]} continue
  lassign $box x0 y0 x1 y1 layer
  if {![dict exists $pin_grid $layer]} continue
  lassign [dict get $pin_grid $layer] offset pitch width
  set direction [[[[ord::get_db] getTech] findLayer $layer] getDirection]
  if {$direction eq "HORIZONTAL"} {
    set across [expr {$y1 - $y0}]
    set centre [expr {($y0 + $y1) / 2.0}]
  } else {
    set across [expr {$x1 - $x0}]
    set centre [expr {($x0 + $x1) / 2.0}]
  }
  set steps [expr {($centre - $offset) / $pitch}]
  if {abs($across - $width) > 0.0005 || abs($steps - round($steps)) > 0.01 || ($x1 - $x0) * ($y1 - $y0) < 0.002} {
    lappend bad_shapes "[$bterm getName] ($layer)"
  }
}
check pin_shapes [expr {![llength $bad_shapes]}] "pins at minimum width on a track, 0.002 um2 or more; off: [lrange $bad_shapes 0 3]"
set pin_layers_ok 1
dict for {layer number} $layers {
  if {$layer ni {M4 M5 M6 M7}} {
    set pin_layers_ok 0
  }
}
check pin_layers $pin_layers_ok "pins by layer: $layers"

# routing layers
set top_signal [dict get $settings MAX_ROUTING_LAYER]
set above 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {[$shape isVia]} continue
    if {[[$shape getTechLayer] getRoutingLevel] > 7} {
      incr above
    }
  }
}
set supply_layers {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict incr supply_layers [[$box getTechLayer] getName]
      }
    }
  }
}
check routing_layers [expr {$top_signal eq "M7" && $above == 0 && [dict exists $supply_layers M8] && [dict exists $supply_layers M9]}] \
  "MAX_ROUTING_LAYER $top_signal, $above signal shapes above M7, supply straps on [lsort [dict keys $supply_layers]]"
# M8 and M9 straps of the two rails at their spacing rule (40 nm under 0.5 um
# wide, 0.5 um under 1 um, 1 um above)
set close 0
set strap_widths {}
foreach layer {M8 M9} {
  set straps {}
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
        set rect [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        if {$layer eq "M9"} {
          set rect [list [lindex $rect 1] [lindex $rect 0] [lindex $rect 3] [lindex $rect 2]]
        }
        lappend straps [concat $rect $name]
      }
    }
  }
  set straps [lsort -real -index 1 $straps]
  for {set i 0} {$i < [llength $straps]} {incr i} {
    lassign [lindex $straps $i] ax0 ay0 ax1 ay1 anet
    dict set strap_widths $layer [format %.3f [expr {$ay1 - $ay0}]] 1
    for {set k [expr {$i + 1}]} {$k < [llength $straps]} {incr k} {
      lassign [lindex $straps $k] bx0 by0 bx1 by1 bnet
      if {$by0 - $ay1 > 1.0} break
      if {$anet eq $bnet || $bx1 <= $ax0 || $bx0 >= $ax1} continue
      set wide [expr {max($ay1 - $ay0, $by1 - $by0)}]
      set rule [expr {$wide >= 0.99975 ? 1.0 : ($wide >= 0.49975 ? 0.5 : 0.04)}]
      if {$by0 - $ay1 < $rule - 1e-6} {
        incr close
      }
    }
  }
}
check top_straps [expr {[dict size $strap_widths] == 2 && $close == 0}] \
  "$close M8 and M9 straps of opposite rails closer than their rule; widths [dict map {layer sizes} $strap_widths {dict keys $sizes}]"

check corners [expr {[dict get $settings CORNERS] eq "slow fast"}] "CORNERS [dict get $settings CORNERS]"

# scan: every flop a scan flop, 17 chains from scan_in to scan_out
set plain {}
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFFHQN* $master]} {
    lappend plain [$inst getName]
  } elseif {[string match SDFH* $master]} {
    dict set scan_flops [$inst getName] 0
  }
}
check scan_swap [expr {![llength $plain]}] "[dict size $scan_flops] SDFH flops, [llength $plain] DFFHQN left"

set chains {}
set handle [open $chain_file r]
while {[gets $handle line] >= 0} {
  if {[string match #* $line]} continue
  lassign [split $line \t] chain position name
  dict lappend chains $chain $name
}
close $handle

# the source of a net behind the buffers and inverters that repair added,
# clock inverters among them, which setup repair also takes for data (run rc6)
proc source_of {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] && ![llength [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? 1 : [continue]}}]]} {
      return "port [[lindex [$net getBTerms] 0] getName]"
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return none
    }
    set inst [$driver getInst]
    if {![regexp {^(CK)?(BUF|INV)|^HB} [[$inst getMaster] getName]]} {
      return "pin [$inst getName]/[[$driver getMTerm] getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
  return none
}
proc si_source {inst} {
  source_of [[[[ord::get_db_block] findInst $inst] findITerm SI] getNet]
}
proc out_source {name} {
  source_of [[[ord::get_db_block] findBTerm $name] getNet]
}

set broken {}
set ends {}
set lengths {}
set listed 0
dict for {chain flops} $chains {
  set previous "port scan_in\[$chain\]"
  foreach name $flops {
    incr listed
    if {![dict exists $scan_flops $name]} {
      lappend broken "$chain: $name is no scan flop"
      break
    }
    dict incr scan_flops $name
    if {[si_source $name] ne $previous} {
      lappend broken "$chain: SI of $name"
      break
    }
    set previous "pin $name/QN"
  }
  if {[out_source "scan_out\[$chain\]"] ne $previous} {
    lappend broken "$chain: scan_out"
  }
  if {[regexp {(^|\.)[^.]*sync[^.]*\.meta(\[[0-9]+\])?(\$|$)} [lindex $flops end]]} {
    lappend ends $chain
  }
  dict set lengths $chain [llength $flops]
}
set twice 0
set missed 0
dict for {name uses} $scan_flops {
  if {$uses == 0} { incr missed }
  if {$uses > 1} { incr twice }
}
check scan_chains [expr {[dict size $chains] == 17 && ![llength $broken] && $missed == 0 && $twice == 0}] \
  "[dict size $chains] chains stitched scan_in to scan_out, $missed flops left out, $twice twice; broken: [lrange $broken 0 2]"
check scan_chain_ends [expr {![llength $ends]}] "no chain ends on a synchronizer's first stage; offending: $ends"
set core_lengths [lmap chain [lsort -integer [dict keys $lengths]] {expr {$chain < 16 ? [dict get $lengths $chain] : [continue]}}]
set longest [tcl::mathfunc::max {*}$core_lengths]
set shortest [tcl::mathfunc::min {*}$core_lengths]
set bridge [llength [lsearch -all -not -glob [dict get $chains 16] u_bridge.*]]
check scan_reg_chain [expr {$bridge == 0}] "chain 16 holds the register bridge's flops alone; $bridge others"
check scan_balance [expr {$longest <= 1.05 * $shortest + 1}] "clk chains of $shortest to $longest flops"

finish
