# Outline from the netlist

source [file join [file dirname [info script]] outline.tcl]

# size the L for the starting utilization
set area [hwp_netlist_area]
set need [expr {([dict get $area cells] + [dict get $area macros]) / $::hwp_utilization}]
set low 50.0
set high 1000.0
while {$high - $low > 0.01} {
  set mid [expr {($low + $high) / 2.0}]
  if {[hwp_core_l_area $mid] < $need} {
    set low $mid
  } else {
    set high $mid
  }
}

# snap so that the notch corner lies on a row and a site
set height [expr {ceil($high / (2 * $::hwp_row)) * 2 * $::hwp_row}]

# keep the frozen box unless a trial outline is asked for
if {![info exists ::env(HWP_UTILIZATION)]} {
  set height $::hwp_frozen_height
}
set width [expr {ceil($height * 5.0 / 3.0 / (2 * $::hwp_site)) * 2 * $::hwp_site}]
set m $::hwp_margin
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $m $m [expr {$width - $m}] [expr {$height - $m}]]

puts [format "Outline: cells %.0f um2 (%d scan flops), macros %.0f um2, L of %.0f um2 at %.0f%%" \
  [dict get $area cells] [dict get $area scan_flops] [dict get $area macros] $need [expr {100 * $::hwp_utilization}]]
puts [format "Outline: starting utilization %.1f%% in this box" \
  [expr {100.0 * $need * $::hwp_utilization / [hwp_core_l_area $height]}]]
puts [format "Outline: box %.3f x %.3f um, notch from (%.3f, %.3f)" $width $height \
  [expr {round($width / 2.0 / $::hwp_site) * $::hwp_site}] [expr {round($height / 2.0 / $::hwp_row) * $::hwp_row}]]
