# Outline geometry

# The die is the full 5:3 box. The L is the box less its top-right quarter,
# which belongs to the neighbour. Every later step derives the notch from the
# die, so the outline is set in one place.

set ::hwp_margin 2.16
set ::hwp_site 0.054
set ::hwp_row 0.27
# starting utilization; HWP_UTILIZATION sets another for trial outlines
set ::hwp_utilization 0.60
if {[info exists ::env(HWP_UTILIZATION)]} {
  set ::hwp_utilization $::env(HWP_UTILIZATION)
}
set ::hwp_lane_pins_width 16.0

# box height at RTL freeze
# The die area is a limit from the freeze on, so later netlists keep this box
# and start above 60% when they grow. HWP_UTILIZATION sizes a trial outline
# from the netlist instead.
set ::hwp_frozen_height 213.300

proc hwp_um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc hwp_dbu {um} {
  return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# die, core and notch of the placed outline, in microns
proc hwp_outline {} {
  set die [[ord::get_db_block] getDieArea]
  set width [hwp_um [$die xMax]]
  set height [hwp_um [$die yMax]]
  set notch_x [expr {round($width / 2.0 / $::hwp_site) * $::hwp_site}]
  set notch_y [expr {round($height / 2.0 / $::hwp_row) * $::hwp_row}]
  set m $::hwp_margin
  return [dict create width $width height $height notch_x $notch_x notch_y $notch_y \
    margin $m core_x0 $m core_y0 $m core_x1 [expr {$width - $m}] core_y1 [expr {$height - $m}] \
    notch_core_x [expr {$notch_x - $m}] notch_core_y [expr {$notch_y - $m}]]
}

# core area of the L for a box of the given height
proc hwp_core_l_area {height} {
  set width [expr {$height * 5.0 / 3.0}]
  set m $::hwp_margin
  set box [expr {($width - 2 * $m) * ($height - 2 * $m)}]
  set notch [expr {($width / 2.0 + $m) * ($height / 2.0 + $m)}]
  return [expr {$box - $notch}]
}

# cell and macro area of the netlist, counting scannable flops at their scan twin
proc hwp_netlist_area {} {
  set db [ord::get_db]
  set cells 0.0
  set macros 0.0
  set flops 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[hwp_um [$master getWidth]] * [hwp_um [$master getHeight]]}]
    if {[$master getType] eq "BLOCK"} {
      set macros [expr {$macros + $area}]
      continue
    }
    set name [$master getName]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} {
      set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
      if {$twin ne "NULL"} {
        set area [expr {[hwp_um [$twin getWidth]] * [hwp_um [$twin getHeight]]}]
        incr flops
      }
    }
    set cells [expr {$cells + $area}]
  }
  return [dict create cells $cells macros $macros scan_flops $flops]
}

# lanes whose pins sit on the notch's horizontal edge
proc hwp_horizontal_lanes {} {
  set lanes 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match {hit_valid*} [$bterm getName]]} {
      incr lanes
    }
  }
  return [expr {$lanes - ($lanes + 1) / 2}]
}

# stretch of the notch's horizontal edge from the corner that holds their pins
proc hwp_hit_zone {} {
  return [expr {2.0 + $::hwp_lane_pins_width * [hwp_horizontal_lanes]}]
}
