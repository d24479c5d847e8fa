# Detailed route, ECO and report

source [file join [file dirname [info script]] outline.tcl]
source [file join [file dirname [info script]] stage_report.tcl]
source [file join [file dirname [info script]] adder_vt.tcl]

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

# Rip up and route again the nets that the router's markers name, with the
# nets on the neighbouring pins of the same macro. The router's repair passes
# keep the wires that reach a marked macro pin, and a few markers at the
# staging macros' M4 pins (end-of-line and metal spacing) then outlast every
# pass (run pr4).
proc hwp_reroute_marked {} {
  set block [ord::get_db_block]
  set drc [file join $::env(REPORTS_DIR) 5_route_drc.rpt]
  set names {}
  set handle [open $drc r]
  foreach line [split [read $handle] \n] {
    if {[regexp {srcs:(.*)$} $line -> sources]} {
      foreach source [split [string trim $sources]] {
        if {[string match net:* $source]} {
          dict set names [string range $source 4 end] 1
        }
      }
    }
  }
  close $handle
  set nets {}
  foreach name [dict keys $names] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set nets $name $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getType] ne "BLOCK"} continue
      lassign [$iterm getAvgXY] ok x y
      foreach other [$inst getITerms] {
        set other_net [$other getNet]
        if {$other_net eq "NULL" || [$other_net isSpecial]} continue
        lassign [$other getAvgXY] ok other_x other_y
        if {$ok && abs($other_x - $x) < [hwp_dbu 1.0] && abs($other_y - $y) <= [hwp_dbu 0.3]} {
          dict set nets [$other_net getName] $other_net
        }
      }
    }
  }
  set ripped 0
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr ripped
    }
  }
  puts "Route: wires of $ripped nets taken up around the markers"
  detailed_route {*}$::all_args
  return [route_violations]
}

# extract the routed wires for timing at every corner
# The platform has one set of extraction rules, so every corner reads the same file.
proc hwp_extract {} {
  set spef [file join $::env(RESULTS_DIR) 5_2_route.spef]
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# swap clock gates whose enable misses setup for the SLVT gate
# The gate's enable setup is about 60 ps at SS in RVT and 35 ps in SLVT. The staging
# ports' row-read gates sit high in the tree, so their enables have the least time.
proc hwp_fast_gates {} {
  set swapped 0
  foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    if {[get_property $gate ref_name] eq $::env(HWP_GATE_FAST_CELL)} continue
    set enable [get_pins -of_objects $gate -filter "lib_pin_name == ENA"]
    set path [find_timing_paths -to $enable -path_delay max -group_path_count 1]
    if {[llength $path] == 0} continue
    if {[get_property [lindex $path 0] slack] < $::env(HWP_GATE_SLACK)} {
      replace_cell $gate $::env(HWP_GATE_FAST_CELL)
      incr swapped
    }
  }
  puts "Route: $swapped clock gates swapped for $::env(HWP_GATE_FAST_CELL)"
}

# pad the reset synchronizers' asynchronous sets
# Shift mode drives rst_n and reg_rst_n like test inputs and checks their
# removal at the synchronizers, while the implementation view leaves those
# paths out of hold repair. One delay cell (about 140 ps at SS, 50 ps at FF)
# covers each check.
global_route -start_incremental
unset_dont_use $::env(HWP_RESET_PAD_CELL)
set pad_count 0
foreach {synchronizer prefix} {
  u_core_reset reset_pad u_reg_reset reg_reset_pad u_hit_reset hit_reset_pad
  u_l1_reset l1_reset_pad u_wave_reset wave_reset_pad
} {
  set reset_pins [get_pins -hierarchical "$synchronizer.stages*/SETN"]
  if {[llength $reset_pins] != 2} {
    error "Route: found [llength $reset_pins] set pins of $synchronizer, expected 2"
  }

  # Repair can leave the two set pins on nets of their own: pad each net once.
  set pad_nets {}
  foreach pin $reset_pins {
    dict lappend pad_nets [get_full_name [get_nets -of_objects $pin]] $pin
  }
  set index 0
  dict for {net pins} $pad_nets {
    set name [expr {$index == 0 ? $prefix : "${prefix}_$index"}]
    set pad [insert_buffer -buffer_cell $::env(HWP_RESET_PAD_CELL) -load_pins $pins \
      -buffer_name $name -net_name $name]
    set_dont_touch $pad
    incr index
    incr pad_count
  }
}
puts "Route: $pad_count reset pads on the synchronizers' set pins"
detailed_placement
global_route -end_incremental
detailed_route {*}$::all_args
set violations [route_violations]
puts "Route: $violations violations after the reset pad"
for {set round 1} {$round <= 2 && $violations > 0} {incr round} {
  set violations [hwp_reroute_marked]
  puts "Route: $violations violations after taking up marked nets, round $round"
}

# Extraction refuses a layout with shorts, so with violations left the gates wait
# for the pass after the ECO.
if {$violations == 0} {
  hwp_extract
  hwp_fast_gates
  if {$::env(HWP_ADDER_VT)} {
    hwp_adder_vt 10
  }
}

# ECO on the routed database with the place-and-route tool's own commands
# (tools/), which leaves the remaining violation count in $violations
if {[info exists ::env(HWP_ROUTE_ECO_TCL)] && $::env(HWP_ROUTE_ECO_TCL) ne ""} {
  source $::env(HWP_ROUTE_ECO_TCL)
}

for {set round 1} {$round <= 2 && $violations > 0} {incr round} {
  set violations [hwp_reroute_marked]
  puts "Route: $violations violations after the ECO and taking up marked nets, round $round"
}

# timing of the routed design on extracted parasitics
# The late clock gates are swapped inside the ECO, ahead of its hold repair: a
# gate swapped after it moved the launch of its registers 4 ps earlier.
hwp_extract
if {$::env(HWP_ADDER_VT)} {
  hwp_adder_vt 0
}
hwp_stage_report 5_2_route_timing

set report [file join $::env(REPORTS_DIR) 5_2_route_hwp.rpt]
set handle [open $report w]
puts $handle "router violations $violations"
close $handle
tee -append -file $report {check_antennas}
puts "Route: $violations violations left, report $report"

# layout for pictures and the checks
write_def [file join $::env(RESULTS_DIR) 5_route.def]
