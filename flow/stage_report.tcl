# Stage report

source [file join [file dirname [info script]] outline.tcl]

# timing, size and skew of a stage, written to REPORTS_DIR/STAGE_hwp.rpt
proc hwp_stage_report {stage} {
  set block [ord::get_db_block]
  set outline [hwp_outline]
  dict with outline {}
  set report [file join $::env(REPORTS_DIR) ${stage}_hwp.rpt]

  # logic cells and utilization over the L core
  set cells 0
  set area 0.0
  set macros 0.0
  set buffers 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[hwp_um [$master getWidth]] * [hwp_um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $size}]
      continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    incr cells
    set area [expr {$area + $size}]
    if {[regexp {^(BUF|HB)} [$master getName]]} {
      incr buffers
    }
  }
  set l_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - ($core_x1 - $notch_core_x) * ($core_y1 - $notch_core_y)}]

  set handle [open $report w]
  puts $handle "stage $stage"
  puts $handle [format "cells %d (%d buffers), cell area %.0f um2, utilization %.1f %%" \
    $cells $buffers $area [expr {100.0 * ($area + $macros) / $l_area}]]
  close $handle
  tee -append -file $report {report_worst_slack -max}
  tee -append -file $report {report_tns -max}
  tee -append -file $report {report_worst_slack -min}
  tee -append -file $report {report_tns -min}
  tee -append -file $report {report_clock_latency -scenes slow}
  tee -append -file $report {report_clock_latency -scenes fast}
  tee -append -file $report {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  report_checks -path_delay max -scene slow -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} >> $report
  report_checks -path_delay min -scene fast -group_path_count 5 -format full_clock_expanded >> $report

  # skew of the tree, reported only
  set ::hwp_skew_report_only 1
  set ::env(HWP_SKEW_REPORT) [file join $::env(REPORTS_DIR) ${stage}_skew.rpt]
  source [file join $::env(HWP_ROOT) scripts check_skew.tcl]
  unset ::env(HWP_SKEW_REPORT)
  set ::hwp_skew_report_only 0
  exec cat $::env(REPORTS_DIR)/${stage}_skew.rpt >> $report
  puts "Report: $report"
}
