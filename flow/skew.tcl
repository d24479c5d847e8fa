# Skew check of a saved stage

source $::env(SCRIPTS_DIR)/load.tcl
set stage 4_cts
if {[info exists ::env(HWP_SKEW_STAGE)]} {
  set stage $::env(HWP_SKEW_STAGE)
}
load_design $stage.odb $stage.sdc

# extracted wires where the stage has them, estimates before routing
set spef [file join $::env(RESULTS_DIR) 6_final_slow.spef]
if {[string match 6_* $stage] && [file exists $spef]} {
  read_spef -corner slow $spef
  read_spef -corner fast [file join $::env(RESULTS_DIR) 6_final_fast.spef]
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
set ::env(HWP_SKEW_REPORT) [file join $::env(REPORTS_DIR) ${stage}_skew_check.rpt]
source [file join $::env(HWP_ROOT) scripts check_skew.tcl]
