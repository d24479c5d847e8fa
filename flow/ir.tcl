# Static IR drop under the virus load

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source [file join $::env(HWP_FLOW_DIR) layer_rc.tcl]

# rebuild the grid on the placed design to try other straps without placing anew
set block [ord::get_db_block]
if {[info exists ::env(HWP_IR_REGRID)] && $::env(HWP_IR_REGRID)} {
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      odb::dbSWire_destroy $swire
    }
    foreach pin [[$block findBTerm $name] getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
  pdngen -reset
  source [file join $::env(HWP_FLOW_DIR) pdn.tcl]
  pdngen
  source [file join $::env(HWP_FLOW_DIR) pdn_trim.tcl]
}
source [file join $::env(HWP_FLOW_DIR) bumps.tcl]

# virus activity on every net, with the macro powers of the specification
set_power_activity -global -activity 0.3
set_power_activity -input -activity 0.3
set macro_power [dict create fakeregfile_128x64 1.4e-3 fakeram7_64x256 3.0e-3]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master] -corner slow
  }
}

set report [file join $::env(REPORTS_DIR) ir_virus_$::env(HWP_TOP_STRAP_WIDTH)_$::env(HWP_TOP_STRAP_PITCH).rpt]
tee -file $report {report_power -corner slow}
foreach name {VDD VSS} {
  tee -append -file $report [list analyze_power_grid -net $name -corner slow \
    -vsrc [file join $::env(RESULTS_DIR) bumps_$name.vsrc] \
    -voltage_file [file join $::env(REPORTS_DIR) ir_$name.csv] \
    -error_file [file join $::env(REPORTS_DIR) ir_$name.errors]]
}

# Before the clock tree each clock gate drives all its registers alone, which
# makes a hot spot that the tree will spread. Report the worst drop with and
# without the pins of clock gates, and the drop that 99.9% of pins stay within.
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    dict set gates [$inst getName] 1
  }
}
set handle [open $report a]
foreach name {VDD VSS} {
  set supply [expr {$name eq "VDD" ? [lindex $::env(PWR_NETS_VOLTAGES) 1] : 0.0}]
  set csv [open [file join $::env(REPORTS_DIR) ir_$name.csv] r]
  gets $csv
  set drops {}
  set worst_logic 0.0
  while {[gets $csv line] >= 0} {
    set fields [split $line ,]
    set drop [expr {abs([lindex $fields end] - $supply)}]
    lappend drops $drop
    if {![dict exists $gates [string map {\\ {}} [lindex $fields 0]]]} {
      set worst_logic [expr {max($worst_logic, $drop)}]
    }
  }
  close $csv
  set drops [lsort -real -decreasing $drops]
  set tail [lindex $drops [expr {[llength $drops] / 1000}]]
  set volts [lindex $::env(PWR_NETS_VOLTAGES) 1]
  set line [format "%s: worst %.2f %%, without clock gates %.2f %%, 99.9%% of pins within %.2f %% (of %.2f V)" $name \
    [expr {100 * [lindex $drops 0] / $volts}] [expr {100 * $worst_logic / $volts}] [expr {100 * $tail / $volts}] $volts]
  puts $line
  puts $handle $line
}
close $handle
