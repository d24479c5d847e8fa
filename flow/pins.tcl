# Pin placement by edge

source [file join [file dirname [info script]] outline.tcl]

set block [ord::get_db_block]
set outline [hwp_outline]
dict with outline {}

# track grids of the pin layers (offset, pitch), as the platform lays them
set ::pin_tracks {M4 {0.012 0.048} M5 {0.012 0.048} M6 {0.016 0.064} M7 {0.016 0.064}}
set ::pin_depth 0.5

# Pins take the minimum width of their layer, which is also the first entry of
# its width table: a wider pin on M4 or M5 (0.032 um) broke the width table
# wherever a wire joined it.
set ::pin_width {M4 0.024 M5 0.024 M6 0.032 M7 0.032}

proc ports {args} {
  set found {}
  foreach pattern $args {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    if {![llength $matched]} {
      error "pins: no port matches $pattern"
    }
    lappend found {*}[lsort -dictionary $matched]
  }
  return $found
}

proc lane_ports {lane} {
  set names [list "hit_valid\[$lane\]" "hit_ready\[$lane\]"]
  for {set bit [expr {32 * $lane}]} {$bit < 32 * ($lane + 1)} {incr bit} {
    lappend names "hit_terms\[$bit\]"
  }
  for {set bit [expr {192 * $lane}]} {$bit < 192 * ($lane + 1)} {incr bit} {
    lappend names "hit_attr\[$bit\]"
  }
  return $names
}

proc snap {value layer} {
  lassign [dict get $::pin_tracks $layer] offset pitch
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

# Pins come after the power grid, on tracks that no strap of their own layer
# covers. A pin in line with a strap has to leave it sideways on the layer
# below the macros, and 213 of the 1,170 wave outputs did so under the lower
# staging row, which overflowed the bottom gcells (run rc5).
set ::pin_spacing {M4 0.024 M5 0.024 M6 0.032 M7 0.032}
set ::strap_reach 5.0

# straps of a layer that run up to an edge, as intervals along it
proc strap_intervals {layer axis fixed} {
  set block [ord::get_db_block]
  set clearance [expr {[dict get $::pin_spacing $layer] + [dict get $::pin_width $layer] / 2.0}]
  set intervals {}
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
        set x0 [hwp_um [$box xMin]]
        set y0 [hwp_um [$box yMin]]
        set x1 [hwp_um [$box xMax]]
        set y1 [hwp_um [$box yMax]]
        if {$axis eq "x"} {
          lassign [list $y0 $y1] low high
          set span [list $x0 $x1]
        } else {
          lassign [list $x0 $x1] low high
          set span [list $y0 $y1]
        }
        set near [expr {$low <= $fixed && $high >= $fixed ? 0.0 : min(abs($low - $fixed), abs($high - $fixed))}]
        if {$near > $::strap_reach} continue
        lassign $span from to
        lappend intervals [list [expr {$from - $clearance}] [expr {$to + $clearance}]]
      }
    }
  }
  return $intervals
}

# tracks of a layer between two points that no strap covers
proc free_tracks {layer axis fixed from to} {
  lassign [dict get $::pin_tracks $layer] offset pitch
  set blocked [strap_intervals $layer $axis $fixed]
  set free {}
  set first [expr {int(ceil(($from - $offset) / $pitch))}]
  set last [expr {int(floor(($to - $offset) / $pitch))}]
  for {set track $first} {$track <= $last} {incr track} {
    set along [expr {$offset + $track * $pitch}]
    set clear 1
    foreach interval $blocked {
      if {$along > [lindex $interval 0] && $along < [lindex $interval 1]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend free $along
    }
  }
  return $free
}

# spread ports evenly over a stretch of an edge, alternating two layers,
# each layer's pins evenly over its free tracks
# edge: a fixed coordinate, the side the block lies on, and the running axis
proc spread {names axis fixed side from to layers} {
  set count [llength $names]
  set centre [expr {$fixed + $side * $::pin_depth / 2.0}]
  set layer_count [llength $layers]
  set in_line 0
  for {set slot 0} {$slot < $layer_count} {incr slot} {
    set layer [lindex $layers $slot]
    set on_layer {}
    for {set i $slot} {$i < $count} {incr i $layer_count} {
      lappend on_layer [lindex $names $i]
    }
    set free [free_tracks $layer $axis $fixed $from $to]
    set all_tracks [expr {int(($to - $from) / [lindex [dict get $::pin_tracks $layer] 1])}]
    incr in_line [expr {$all_tracks - [llength $free]}]
    if {[llength $free] < [llength $on_layer]} {
      error [format "pins: %d free %s tracks from %.2f to %.2f for %d pins" \
        [llength $free] $layer $from $to [llength $on_layer]]
    }
    set share [expr {double([llength $free]) / [llength $on_layer]}]
    set width [dict get $::pin_width $layer]
    set k 0
    foreach name $on_layer {
      set along [lindex $free [expr {int(($k + 0.5) * $share)}]]
      if {$axis eq "x"} {
        set location [list $along $centre]
        set size [list $width $::pin_depth]
      } else {
        set location [list $centre $along]
        set size [list $::pin_depth $width]
      }
      place_pin -pin_name $name -layer $layer -location $location -pin_size $size
      incr k
    }
  }
  puts [format "Pins: %4d on %s from %.2f to %.2f (%.3f um apart), clear of %d strap tracks" \
    $count [join $layers /] $from $to [expr {double($to - $from) / $count}] $in_line]
}

# split the lanes between the notch's two inner edges
set lanes [llength [ports hit_valid*]]
set vertical_lanes [expr {($lanes + 1) / 2}]

# clock, reset and the first lanes on the notch's vertical edge, from the corner up
set names [ports clk rst_n]
for {set lane 0} {$lane < $vertical_lanes} {incr lane} {
  lappend names {*}[lane_ports $lane]
}
spread $names y $notch_x -1 [expr {$notch_y + 2.0}] [expr {$height - 4.0}] {M4 M6}

# the other lanes on the notch's horizontal edge next to the corner
set names {}
for {set lane $vertical_lanes} {$lane < $lanes} {incr lane} {
  lappend names {*}[lane_ports $lane]
}
spread $names x $notch_y -1 [expr {$notch_x + 1.0}] [expr {$notch_x + [hwp_hit_zone] - 1.0}] {M5 M7}

# L1 link on the left edge, level with the record macros
set record_y0 $height
set record_y1 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
  set box [$inst getBBox]
  set record_y0 [expr {min($record_y0, [hwp_um [$box yMin]])}]
  set record_y1 [expr {max($record_y1, [hwp_um [$box yMax]])}]
}
set names [ports l1_req_valid l1_req_ready l1_rsp_valid l1_rsp_ready l1_req_addr* l1_rsp_data*]
spread $names y 0 1 $record_y0 $record_y1 {M4 M6}

# Keep the wave outputs on the bottom edge of the left arm between the record
# block and the notch, under the wave former. They leave it straight down,
# over the lower staging row on M5 and M7. Under the record block the output
# registers would sit some 95 um above their pins.
set record_x1 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
  set record_x1 [expr {max($record_x1, [hwp_um [[$inst getBBox] xMax]])}]
}
set names [ports wave_valid wave_first wave_last wave_beat* wave_lane_valid* wave_credit \
  wave_shader_id* wave_uniform* wave_attr* wave_args*]
spread $names x 0 1 [expr {$record_x1 + 1.0}] [expr {$notch_x - 1.0}] {M5 M7}

# register port, test and BIST on the top edge of the left arm
set names [ports reg_clk reg_rst_n reg_req reg_write reg_addr* reg_wdata* reg_ack reg_rdata* \
  scan_en test_mode scan_in* scan_out* bist_en bist_done bist_fail]
spread $names x $height -1 [expr {$core_x0 + 10.0}] [expr {$notch_x - 10.0}] {M5 M7}

# every port must have a place
set open {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend open [$bterm getName]
  }
}
if {[llength $open]} {
  error "pins: [llength $open] ports without a place, such as [lrange $open 0 4]"
}
