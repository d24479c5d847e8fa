# Abstract, pin order, netlist and parasitics

set outline [hwp_outline]
dict with outline {}

# The writer takes a pin's use from its port, not from the port's net, and
# only the nets carry the clock type: mark the ports of clock nets as well.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
    $bterm setSigType CLOCK
    puts "Views: [$bterm getName] is a clock pin"
  }
}

# write the abstract with every used layer blocked
set lef [file join $views hwp.lef]
write_abstract_lef -bloat_occupied_layers $lef

# find the top metal of the power grid
set tech [ord::get_db_tech]
set top_metal ""
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [$wire getTechLayer]
      if {$top_metal eq "" || [$layer getNumber] > [$top_metal getNumber]} {
        set top_metal $layer
      }
    }
  }
}
if {$top_metal eq ""} {
  error "views: no power grid in the layout"
}

# The writer blocks the whole box on every layer up to the bump layer, notch
# included. Drop the layers above the grid's top metal, which the block never
# draws on and where the chip lands its bumps, and cut every other obstruction
# back to the L, since the notch belongs to the neighbour.
set handle [open $lef r]
set lines [split [read $handle] \n]
close $handle
set out {}
set in_obstruction 0
set above 0
set dropped {}
set cut 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
    set above 0
  } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} {
    set above [expr {[[$tech findLayer $name] getNumber] > [$top_metal getNumber]}]
    if {$above} {
      lappend dropped $name
    }
  }
  if {$above} continue
  if {!$in_obstruction || ![regexp {^(\s*)RECT\s+(?:MASK\s+\d+\s+)?([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;} $line -> indent x0 y0 x1 y1]} {
    lappend out $line
    continue
  }
  if {$x1 <= $notch_x || $y1 <= $notch_y} {
    lappend out $line
    continue
  }
  incr cut
  if {$y0 < $notch_y} {
    lappend out [format "%sRECT %.4f %.4f %.4f %.4f ;" $indent $x0 $y0 $x1 $notch_y]
  }
  if {$x0 < $notch_x} {
    lappend out [format "%sRECT %.4f %.4f %.4f %.4f ;" $indent $x0 [expr {max($y0, $notch_y)}] $notch_x $y1]
  }
}
set handle [open $lef w]
puts -nonewline $handle [join $out \n]
close $handle
puts "Views: abstract $lef, $cut obstructions cut back from the notch"
puts "Views: obstructions dropped above [$top_metal getName] on: $dropped"

# no pin may lie in the notch
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[hwp_um [$box xMax]] > $notch_x && [hwp_um [$box yMax]] > $notch_y \
          && [hwp_um [$box xMin]] >= $notch_x - 1e-3 && [hwp_um [$box yMin]] >= $notch_y - 1e-3} {
        error "views: pin [$bterm getName] lies in the notch"
      }
    }
  }
}

# pin order, edge by edge
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    set box [lindex [$bpin getBoxes] 0]
    set x [expr {([hwp_um [$box xMin]] + [hwp_um [$box xMax]]) / 2.0}]
    set y [expr {([hwp_um [$box yMin]] + [hwp_um [$box yMax]]) / 2.0}]
    set layer [[$box getTechLayer] getName]
    if {$x < $core_x0} {
      lappend rows [list left $y $layer [$bterm getName]]
    } elseif {$y < $core_y0} {
      lappend rows [list bottom $x $layer [$bterm getName]]
    } elseif {abs($x - $notch_x) < 1.0 && $y > $notch_y} {
      lappend rows [list notch_vertical $y $layer [$bterm getName]]
    } elseif {abs($y - $notch_y) < 1.0 && $x > $notch_x} {
      lappend rows [list notch_horizontal $x $layer [$bterm getName]]
    } elseif {$y > $core_y1} {
      lappend rows [list top $x $layer [$bterm getName]]
    } else {
      lappend rows [list right $y $layer [$bterm getName]]
    }
  }
}
set order [file join $views hwp_pins.tsv]
set handle [open $order w]
puts $handle "edge\tposition_um\tlayer\tport"
foreach edge {left bottom right notch_horizontal notch_vertical top} {
  foreach row [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
    lassign $row edge position layer name
    puts $handle [format "%s\t%.3f\t%s\t%s" $edge $position $layer [string map {\\ {}} $name]]
  }
}
close $handle
puts "Views: [llength $rows] pins in $order"

# netlist and parasitics
if {$stage eq "6_final"} {
  file copy -force [file join $::env(RESULTS_DIR) 6_final.v] [file join $views hwp.v]
  foreach corner {slow fast} {
    file copy -force [file join $::env(RESULTS_DIR) 6_final_$corner.spef] [file join $views hwp_$corner.spef]
  }
} else {
  write_verilog -remove_cells [find_physical_only_masters] [file join $views hwp.v]
  puts "Views: no parasitics before routing"
}

# follow a net back through buffers and inverters to the pin or port behind it
proc scan_source {net} {
  set buffers 0
  set inverters 0
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      if {[llength [$net getBTerms]]} {
        return [list "port [[lindex [$net getBTerms] 0] getName]" $buffers $inverters]
      }
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^INV} $master]} {
      incr inverters
    } elseif {[regexp {^(BUF|HB)} $master]} {
      incr buffers
    } else {
      return [list "pin [$inst getName]/[[$driver getMTerm] getName]" $buffers $inverters]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list none $buffers $inverters]
}

# read the chain order that the stitch wrote
set chain_file [file join $::env(RESULTS_DIR) scan_chains.tsv]
if {![file exists $chain_file]} {
  error "views: no scan chain order $chain_file"
}
set chains {}
set handle [open $chain_file r]
while {[gets $handle line] >= 0} {
  if {[string match #* $line] || $line eq ""} continue
  lassign [split $line \t] chain position name
  dict lappend chains $chain $name
}
close $handle

# Trace every link of each chain in this layout, because repair puts buffers
# and inverter pairs on the scan nets. A link through an odd number of
# inverters would undo the rule that each stage inverts, so it stops the view.
set broken {}
set flops 0
set link_buffers 0
set link_inverters 0
foreach chain [lsort -integer [dict keys $chains]] {
  set previous "port scan_in\[$chain\]"
  foreach name [dict get $chains $chain] {
    incr flops
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst findITerm SI] eq "NULL"} {
      lappend broken "$chain: no scan flop $name"
      break
    }
    lassign [scan_source [[$inst findITerm SI] getNet]] from buffers inverters
    incr link_buffers $buffers
    incr link_inverters $inverters
    if {$from ne $previous || $inverters % 2} {
      lappend broken "$chain: SI of $name from $from through $inverters inverters"
      break
    }
    set previous "pin $name/QN"
  }
  lassign [scan_source [[$block findBTerm "scan_out\[$chain\]"] getNet]] from buffers inverters
  incr link_buffers $buffers
  incr link_inverters $inverters
  if {$from ne $previous || $inverters % 2} {
    lappend broken "$chain: scan_out from $from through $inverters inverters"
  }
}
if {[llength $broken]} {
  error "views: scan chains of $chain_file differ from the layout: [lrange $broken 0 2]"
}

# write the chain order
set scan_view [file join $views hwp_scan_chains.tsv]
set handle [open $scan_view w]
puts $handle "chain\tposition\tinstance"
foreach chain [lsort -integer [dict keys $chains]] {
  set position 0
  foreach name [dict get $chains $chain] {
    puts $handle "$chain\t$position\t[string map {\\ {}} $name]"
    incr position
  }
}
close $handle
puts "Views: [dict size $chains] scan chains of $flops flops traced in $stage through $link_buffers buffers and $link_inverters inverters"
puts "Views: scan chain order in $scan_view"
