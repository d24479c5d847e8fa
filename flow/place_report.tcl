# Placement report

source [file join [file dirname [info script]] outline.tcl]
source [file join [file dirname [info script]] adder_vt.tcl]

# setup repair with ideal clocks, the full adders first
if {$::env(HWP_PLACE_REPAIR)} {
  estimate_parasitics -placement
  if {$::env(HWP_ADDER_VT)} {
    hwp_adder_vt 20
  }
  repair_timing_helper -setup
  if {$::env(HWP_ADDER_VT)} {
    hwp_adder_vt 10
  }
  detailed_placement
  check_placement -verbose
}

set block [ord::get_db_block]
set outline [hwp_outline]
dict with outline {}
set report [file join $::env(REPORTS_DIR) 3_place_hwp.rpt]

# utilization over the L core
set cells 0.0
set macros 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[hwp_um [$master getWidth]] * [hwp_um [$master getHeight]]}]
  if {[$master getType] eq "BLOCK"} {
    set macros [expr {$macros + $area}]
  } else {
    set cells [expr {$cells + $area}]
  }
}
set l_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - ($core_x1 - $notch_core_x) * ($core_y1 - $notch_core_y)}]

# timing at the slow corner with the flow's constraints
estimate_parasitics -placement
set handle [open $report w]
puts $handle [format "utilization %.1f %% (cells %.0f um2, macros %.0f um2, L core %.0f um2)" \
  [expr {100.0 * ($cells + $macros) / $l_area}] $cells $macros $l_area]
puts $handle [format "outline %.3f x %.3f um, notch from (%.3f, %.3f)" $width $height $notch_x $notch_y]
close $handle
tee -append -file $report {report_worst_slack -max}
tee -append -file $report {report_tns -max}
tee -append -file $report {report_worst_slack -min}

# show the paths between registers apart from the port paths
set register_clocks [all_registers -clock_pins]
set register_data [all_registers -data_pins]
report_checks -path_delay max -corner slow -from $register_clocks -to $register_data -format end -group_path_count 10 >> $report
report_checks -path_delay max -corner slow -from $register_clocks -to $register_data -fields {slew cap fanout} >> $report
tee -append -file $report {report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}}
tee -append -file $report {report_check_types -max_slew -max_capacitance -max_fanout -violators}

# walk the scan_en buffer tree
set nets [list [[$block findBTerm scan_en] getNet]]
set depth 0
set buffers 0
set sinks 0
set widest 0
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      incr loads
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
        incr buffers
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal]} {
            lappend next [$pin getNet]
          }
        }
      } else {
        incr sinks
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  set nets $next
  incr depth
}
set handle [open $report a]
puts $handle "scan_en tree: $buffers buffers and inverters, $depth levels, $sinks loads, largest fanout $widest"
close $handle

# layout for pictures and sign-off's early check
write_def [file join $::env(RESULTS_DIR) 3_place.def]
