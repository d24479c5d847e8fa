# Scan chain stitching

# The chains are stitched after a first placement so that each runs through one
# region. SDFH has only QN, so every stage inverts the shifted data.

set block [ord::get_db_block]
set core_chains 16
set reg_chain 16

# place once if the flow found every pin fixed and skipped this placement
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  puts "Scan: $unplaced cells unplaced, first placement for the stitch"
  global_placement -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# trace a clock net back through buffers, inverters and gates to its port
proc clock_root {net} {
  global roots
  set seen {}
  while {$net ne "NULL"} {
    set name [$net getName]
    if {[info exists roots($name)]} {
      set root $roots($name)
      break
    }
    lappend seen $name
    set root ""
    if {[llength [$net getBTerms]]} {
      set root [[lindex [$net getBTerms] 0] getName]
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  foreach name $seen {
    set roots($name) $root
  }
  return $root
}
array set ::roots {}

# first stages of the two-flop synchronizers
proc sync_first_stage {name} {
  regexp {(^|\.)[^.]*sync[^.]*\.meta(\[[0-9]+\])?(\$|$)} $name
}

# collect the scan flops by clock
set core {}
set reg {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  lassign [$inst getLocation] x y
  set entry [list $inst $x $y]
  switch -- $root {
    clk { lappend core $entry }
    reg_clk { lappend reg $entry }
    default { error "scan: [$inst getName] is clocked from '$root'" }
  }
}

# split a set of flops into equal parts by alternate cuts across x and y
proc bisect {entries parts axis} {
  if {$parts == 1} {
    return [list $entries]
  }
  set index [expr {$axis eq "x" ? 1 : 2}]
  set sorted [lsort -integer -index $index $entries]
  set half [expr {$parts / 2}]
  set split [expr {[llength $sorted] * $half / $parts}]
  set next [expr {$axis eq "x" ? "y" : "x"}]
  return [concat \
    [bisect [lrange $sorted 0 [expr {$split - 1}]] $half $next] \
    [bisect [lrange $sorted $split end] [expr {$parts - $half}] $next]]
}

# order a region in rows of 5 um, alternating direction
proc serpentine {entries} {
  set band [hwp_dbu 5.0]
  set keyed {}
  foreach entry $entries {
    lassign $entry inst x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $item 2]
  }

  # never end a chain on a synchronizer's first stage
  set moves 0
  while {[sync_first_stage [[lindex $order end] getName]] && $moves < [llength $order]} {
    set order [concat [list [lindex $order end]] [lrange $order 0 end-1]]
    incr moves
  }
  return $order
}

proc hwp_dbu {um} {
  return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

set chains [lmap region [bisect $core $core_chains x] {serpentine $region}]
lappend chains [serpentine $reg]

# wire each chain from scan_in[i] to scan_out[i]
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

set order_file [file join $::env(RESULTS_DIR) scan_chains.tsv]
set out [open $order_file w]
puts $out "# chain\tposition\tinstance (SI from the previous QN, so each stage inverts)"
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set flops [lindex $chains $chain]
  set previous [port_net "scan_in\[$chain\]"]
  set position 0
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
    puts $out "$chain\t$position\t[$inst getName]"
    incr position
  }

  # take scan_out off its tie and onto the last QN
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set tied [$bterm getNet]
  $bterm disconnect
  $bterm connect $previous
  if {$tied ne "NULL" && ![llength [$tied getBTerms]]} {
    foreach iterm [$tied getITerms] {
      set tie [$iterm getInst]
      if {[string match TIE* [[$tie getMaster] getName]] && [llength [$tied getITerms]] == 1} {
        odb::dbInst_destroy $tie
      }
    }
    if {![llength [$tied getITerms]]} {
      odb::dbNet_destroy $tied
    }
  }
  set clock [expr {$chain == $reg_chain ? "reg_clk" : "clk"}]
  puts [format "Scan: chain %2d on %-7s %5d flops, last %s" $chain $clock [llength $flops] [[lindex $flops end] getName]]
}
close $out
puts "Scan: chain order in $order_file"
