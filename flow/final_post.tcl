# Final timing with each corner's parasitics

source [file join [file dirname [info script]] stage_report.tcl]

# The platform has one set of extraction rules, so both corners read the same
# parasitics, each under its own name for the hand-off.
set spef [file join $::env(RESULTS_DIR) 6_final.spef]
foreach corner $::env(CORNERS) {
  file copy -force $spef [file join $::env(RESULTS_DIR) 6_final_$corner.spef]
  read_spef -corner $corner [file join $::env(RESULTS_DIR) 6_final_$corner.spef]
}
hwp_stage_report 6_final

# bump feed points of the final grid, for the IR analysis and sign-off
source [file join [file dirname [info script]] bumps.tcl]
