# Static IR drop after the clock tree

# The drop analysis loads the placed design unless a design is loaded already.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
set ::env(REPORTS_DIR) [file join $::env(REPORTS_DIR) ir_cts]
file mkdir $::env(REPORTS_DIR)
source [file join $::env(HWP_FLOW_DIR) ir.tcl]
