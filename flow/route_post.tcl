# Detailed route, ECO and report

source [file join [file dirname [info script]] stage_report.tcl]

# count the violations that the router left
proc route_violations {} {
  set violations 0
  set drc [file join $::env(REPORTS_DIR) 5_route_drc.rpt]
  if {[file exists $drc]} {
    set handle [open $drc r]
    foreach line [split [read $handle] \n] {
      if {[string match violation* [string trim $line]]} {
        incr violations
      }
    }
    close $handle
  }
  return $violations
}

# The router continues a call that stopped with violations left from its
# wires, so call it again while violations remain.
set violations [route_violations]
set rounds $::env(HWP_ROUTE_ROUNDS)
for {set round 1} {$round <= $rounds && $violations > 0} {incr round} {
  puts "Route: $violations violations left, further call $round of $rounds"
  detailed_route {*}$::all_args
  set violations [route_violations]
}

# ECO on the routed database with the place-and-route tool's own commands
# (tools/), which leaves the remaining violation count in $violations
if {[info exists ::env(HWP_ROUTE_ECO_TCL)] && $::env(HWP_ROUTE_ECO_TCL) ne ""} {
  source $::env(HWP_ROUTE_ECO_TCL)
}

# timing of the routed design on extracted parasitics
extract_parasitics -ext_model_file $::env(RCX_RULES)
hwp_stage_report 5_2_route_timing

set report [file join $::env(REPORTS_DIR) 5_2_route_hwp.rpt]
set handle [open $report w]
puts $handle "router violations $violations"
close $handle
tee -append -file $report {check_antennas}
puts "Route: $violations violations left, report $report"

# layout for pictures and the checks
write_def [file join $::env(RESULTS_DIR) 5_route.def]
