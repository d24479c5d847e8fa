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

# spread ports evenly over a stretch of an edge, alternating two layers
# edge: a fixed coordinate, the side the block lies on, and the running axis
proc spread {names axis fixed side from to layers} {
  set count [llength $names]
  set step [expr {double($to - $from) / $count}]
  set centre [expr {$fixed + $side * $::pin_depth / 2.0}]
  for {set i 0} {$i < $count} {incr i} {
    set layer [lindex $layers [expr {$i % [llength $layers]}]]
    set along [snap [expr {$from + ($i + 0.5) * $step}] $layer]
    set width [dict get $::pin_width $layer]
    if {$axis eq "x"} {
      set location [list $along $centre]
      set size [list $width $::pin_depth]
    } else {
      set location [list $centre $along]
      set size [list $::pin_depth $width]
    }
    place_pin -pin_name [lindex $names $i] -layer $layer -location $location -pin_size $size
  }
  puts [format "Pins: %4d on %s from %.2f to %.2f (%.3f um apart)" $count [join $layers /] $from $to $step]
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
