# Hand-off views of the routed block

# Load the design without the flow's constraints, so that each view reads
# only the SDC it is written from.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage 6_final
if {[info exists ::env(HWP_VIEWS_STAGE)] && $::env(HWP_VIEWS_STAGE) ne ""} {
  set stage $::env(HWP_VIEWS_STAGE)
}
read_db [file join $::env(RESULTS_DIR) $stage.odb]
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join $::env(HWP_FLOW_DIR) outline.tcl]

set views $::env(HWP_VIEWS_DIR)
file mkdir $views
set view $::env(HWP_VIEW)
set block [ord::get_db_block]

# Parasitics of each loaded corner. Views from an earlier stage, for a top
# that starts before the block is routed, time on placement estimates.
if {$stage eq "6_final"} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner [file join $::env(RESULTS_DIR) 6_final_$corner.spef]
  }
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "Views: parasitics of $stage estimated from placement"
}

switch $view {
  sdc {
    # the mode's constraints, resolved against this tree
    set ::clock_tree_built 1
    source $::env(HWP_SDC_FILE)
    write_sdc [file join $views hwp_$::env(HWP_MODE).sdc]
    puts "Views: constraints of mode $::env(HWP_MODE)"
  }

  timing {
    # The timing view leaves out set_driving_cell, which would count the
    # driver of the clock port into every arc.
    set handle [open $::env(HWP_SDC_FILE) r]
    set text [read $handle]
    close $handle
    regsub -all -line {^\s*set_driving_cell\s.*$} $text "" text
    set bare [file join $::env(RESULTS_DIR) hwp_views.sdc]
    set handle [open $bare w]
    puts $handle $text
    close $handle
    set ::clock_tree_built 1
    set ::env(HWP_MODE) func
    source $bare
    set_clock_latency -source 0 [all_clocks]
    set corner [lindex $::env(CORNERS) 0]
    write_timing_model -library_name hwp_$corner [file join $views hwp_$corner.lib]
    puts "Views: timing model of corner $corner"
  }

  abstract {
    source [file join $::env(HWP_FLOW_DIR) views_abstract.tcl]
  }

  default {
    error "views: unknown view $view"
  }
}
