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
    set sdc [file join $views hwp_$::env(HWP_MODE).sdc]
    write_sdc $sdc
    set handle [open $sdc r]
    set text [read $handle]
    close $handle

    # Move each clock's reference register to the one nearest the same mean
    # that no clock gate feeds. Held open by scan_en in mode shift, the kit's
    # clock gate passes no rising edge in the open timer, so a top that reads
    # the kit's libraries would find a gated reference unclocked and leave
    # every port that counts from it untimed.
    set corners $::env(CORNERS)
    foreach clock [all_clocks] {
      set name [get_full_name $clock]
      set pattern [format {-clock \[get_clocks \{%s\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $name]
      set references {}
      foreach {match pin} [regexp -all -inline -line -- $pattern $text] {
        lappend references $pin
      }
      set references [lsort -unique $references]
      if {![llength $references]} continue

      # collect the clock's registers
      set registers {}
      foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro]} continue
        dict set registers [get_full_name $pin] $pin
      }

      # walk the tree from the clock port through single-input cells
      set ungated {}
      set nets [get_nets -of_objects [get_property $clock sources]]
      while {[llength $nets]} {
        set next {}
        foreach net $nets {
          foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set load_name [get_full_name $load]
            if {[dict exists $registers $load_name]} {
              dict set ungated $load_name [dict get $registers $load_name]
              continue
            }
            set cell [get_cells -of_objects $load]
            set inputs [get_pins -of_objects $cell -filter "direction == input"]
            set outputs [get_pins -of_objects $cell -filter "direction == output"]
            if {[llength $inputs] == 1 && [llength $outputs] == 1} {
              lappend next [get_nets -of_objects $outputs]
            }
          }
        }
        set nets $next
      }
      puts "Views: $name reaches [dict size $ungated] of [dict size $registers] registers through no clock gate"

      foreach old $references {
        if {[dict exists $ungated $old]} {
          puts "Views: $name reference $old is kept, no clock gate feeds it"
          continue
        }

        # rank the ungated registers by their worst distance from the mean
        set rise [sta::time_sta_ui [lindex [$clock waveform] 0]]
        set means [lmap corner $corners { mean_clock_arrival $name $corner }]
        set best ""
        set head [format {\(%s \^\) r ([-0-9.eE]+):([-0-9.eE]+)} $name]
        foreach pin_name [lsort [dict keys $ungated]] {
          set pin [dict get $ungated $pin_name]
          set off 0.0
          foreach corner $corners mean $means {
            with_output_to_variable report [list report_arrival -scene $corner -digits 6 $pin]
            if {![regexp $head $report -> early late]} {
              set off ""
              break
            }
            set off [expr {max($off, abs(($early + $late) / 2.0 - $rise - $mean))}]
          }
          if {$off eq ""} continue
          if {$best eq "" || $off < $best_off} {
            set best $pin_name
            set best_off $off
          }
        }
        if {$best eq ""} {
          error "views: $name reaches no register with a rising edge through buffers and inverters alone"
        }
        set text [string map [list "-reference_pin \[get_pins {$old}\]" "-reference_pin \[get_pins {$best}\]"] $text]
        set at [join [lmap corner $corners mean $means { format "%.2f ps at %s" $mean $corner }] ", "]
        puts "Views: $name reference $old is behind a clock gate, moved to $best, [format %.2f $best_off] ps off the mean ($at)"
      }
    }

    set handle [open $sdc w]
    puts -nonewline $handle $text
    close $handle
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
