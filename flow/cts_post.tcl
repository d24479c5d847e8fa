# Clock tree completion and timing repair

source [file join [file dirname [info script]] outline.tcl]
source [file join [file dirname [info script]] stage_report.tcl]

set block [ord::get_db_block]

# walk a clock net back to its port: {port inversions gated}
proc clock_source {net} {
  global clock_sources
  set name [$net getName]
  if {[info exists clock_sources($name)]} {
    return $clock_sources($name)
  }
  set result [list "" 0 0]
  if {[llength [$net getBTerms]]} {
    set result [list [[lindex [$net getBTerms] 0] getName] 0 0]
  } else {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set input [$inst findITerm CLK]
        set step {0 1}
      } elseif {[regexp {^(BUF|HB)} $master]} {
        set input [$inst findITerm A]
        set step {0 0}
      } elseif {[regexp {^(INV|CKINV)} $master]} {
        set input [$inst findITerm A]
        set step {1 0}
      } else {
        break
      }
      if {[$input getNet] ne "NULL"} {
        lassign [clock_source [$input getNet]] port inversions gated
        set result [list $port [expr {$inversions + [lindex $step 0]}] [expr {$gated + [lindex $step 1]}]]
      }
      break
    }
  }
  set clock_sources($name) $result
  return $result
}
array set ::clock_sources {}

# Hang each macro on the register tree: a strong buffer beside the macro, fed
# from the input of the nearest free-running leaf buffer, drives the macro's
# clock pins. A macro clock pin loads as much as some fifty flops, so it gets a
# leaf of its own. A copy of the weaker leaf cell clocked the macros about
# 120 ps after their registers at the slow corner, which cost thousands of hold
# buffers on the macro inputs.
set leaves {}
foreach net [$block getNets] {
  set registers 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" && [regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$driver eq "" || $registers == 0} continue
  set leaf [$driver getInst]
  if {![regexp {^BUF} [[$leaf getMaster] getName]]} continue
  lassign [clock_source $net] port inversions gated
  if {$port eq "" || $inversions % 2 || $gated} continue
  lassign [$driver getAvgXY] ok x y
  dict lappend leaves $port [list $leaf $x $y]
}
set macro_pins {}
foreach entry $::hwp_macro_clock_pins {
  lassign $entry inst_name pin_name port
  dict lappend macro_pins [list $inst_name $port] $pin_name
}
dict for {key pin_names} $macro_pins {
  lassign $key inst_name port
  set inst [$block findInst $inst_name]
  set sum_x 0
  set sum_y 0
  foreach pin_name $pin_names {
    lassign [[$inst findITerm $pin_name] getAvgXY] ok x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $pin_names]}]
  set y [expr {$sum_y / [llength $pin_names]}]
  set best ""
  set best_distance 0
  foreach leaf [dict get $leaves $port] {
    lassign $leaf buffer leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "clock: no leaf of $port for $inst_name"
  }
  set parent [[$best findITerm A] getNet]

  # Go up the tree as far as the setting asks, so that the macro reads its
  # word early enough for the read chains that cross the staging rows.
  for {set level 1} {$level < $::env(HWP_MACRO_CLOCK_LEVEL)} {incr level} {
    set driver ""
    foreach iterm [$parent getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} break
    set parent [[$driver findITerm A] getNet]
  }
  set loads {}
  foreach pin_name $pin_names {
    [$inst findITerm $pin_name] connect $parent
    lappend loads [get_pins "$inst_name/$pin_name"]
  }
  set box [$inst getBBox]
  if {$x - [$box xMin] < [$box xMax] - $x} {
    set x [expr {[$box xMin] - [hwp_dbu 3.0]}]
  } else {
    set x [expr {[$box xMax] + [hwp_dbu 3.0]}]
  }
  set location [list [hwp_um $x] [hwp_um $y]]
  set buffer [insert_buffer -buffer_cell $::env(HWP_MACRO_CLOCK_CELL) -load_pins $loads -location $location \
    -buffer_name macro_clock -net_name macro_clock]

  # keep timing repair from resizing the macro leaf, which would move the
  # macro off the registers' latency
  set_dont_touch $buffer
}
puts "Clock: [dict size $macro_pins] macros hang on leaves of the register tree"

# Give a clock whose registers hang on the port with no buffer a tree of its own.
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [[$block findBTerm [get_full_name $source]] getNet]
    set direct 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" && ![$iterm isOutputSignal]} {
        incr direct
      }
    }
    if {$direct > 0} {
      insert_buffer -net [$net getName] -buffer_cell $::env(HWP_CLOCK_SMALL_TREE_CELL) -buffer_name clock_root
      puts "Clock: [get_full_name $clock] had $direct sinks on its port, now behind a buffer"
    }
  }
}

# port budgets follow the tree from here on
set ::clock_tree_built 1
source $::env(HWP_SDC_FILE)
estimate_parasitics -placement
hwp_stage_report 4_cts_built

# Free the kit's hold cells for hold repair. The platform bars every
# fractional drive, these among them, and without them hold repair strings
# two to three small buffers where one hold cell serves.
if {[info exists ::env(HWP_HOLD_CELLS)] && $::env(HWP_HOLD_CELLS) ne ""} {
  unset_dont_use [get_lib_cells $::env(HWP_HOLD_CELLS)]
}

# setup and hold repair, then legalize
if {$::env(HWP_ADDER_VT)} {
  source [file join [file dirname [info script]] adder_vt.tcl]
  hwp_adder_vt 10
}
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
hwp_stage_report 4_cts

# layout for pictures and the early checks
write_def [file join $::env(RESULTS_DIR) 4_cts.def]
