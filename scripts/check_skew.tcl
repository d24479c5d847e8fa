# Clock skew check

# Runs in a session that has the design, both corners, the SDC and parasitics
# loaded. Each register's arrival is midway between its early and late arrival
# at the clock pin. Macros and clock gates are no sinks and are left out.
#
# Limits: the core clock's registers within HWP_SKEW_LIMIT (60 ps) of each other
# at every corner, and the registers on port paths of every clock within the
# smaller of 5% of the period and 30 ps of that clock's mean arrival. With
# ::hwp_skew_report_only set the check only reports; otherwise a miss is an error.

set skew_limit 60.0
if {[info exists ::env(HWP_SKEW_LIMIT)]} {
  set skew_limit $::env(HWP_SKEW_LIMIT)
}
set core_clock clk
set static_ports {rst_n reg_rst_n scan_en test_mode bist_en}
set corners $::env(CORNERS)
set skew_report ""
if {[info exists ::env(HWP_SKEW_REPORT)]} {
  set skew_report $::env(HWP_SKEW_REPORT)
}
set block [ord::get_db_block]

# find each clock's registers by walking its tree from the port
proc skew_registers {port_net} {
  set registers {}
  set nets [list $port_net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock]} continue
        if {[regexp {^(DFF|SDF)} $master]} {
          if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            lappend registers [string map {\\ {}} [$inst getName]]
          }
          continue
        }
        if {![regexp {^(BUF|HB|INV|CKINV)} $master] && !([string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK")} continue
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $registers
}

# registers that a port reaches, or that reach a port, through logic alone
proc port_registers {bterm} {
  set found {}
  set seen {}
  set nets [list [$bterm getNet]]
  set output [expr {[$bterm getIoType] eq "OUTPUT"}]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {$output != [$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[regexp {^(DFF|SDF)} [$master getName]]} {
          lappend found [string map {\\ {}} [$inst getName]]
          continue
        }
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal] == $output || [$pin getNet] eq "NULL"} continue
          if {[[$pin getMTerm] getSigType] in {POWER GROUND}} continue
          lappend next [$pin getNet]
        }
      }
    }
    set nets $next
  }
  return $found
}

# rising-edge arrival at a register clock pin, or "" without a propagated tree
proc skew_arrival {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# registers on port paths
set clock_ports [lmap clock [all_clocks] {get_full_name [lindex [get_property $clock sources] 0]}]
set on_ports {}
foreach bterm [$block getBTerms] {
  set port_name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $port_name in $static_ports || $port_name in $clock_ports} continue
  foreach register [port_registers $bterm] {
    dict set on_ports $register $port_name
  }
}

# clock pins of the registers by name
set clock_pins {}
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [get_full_name $pin] $pin
}

set lines {}
set failures 0
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  set period [get_property $clock period]
  set port_limit [expr {min(0.05 * $period, 30.0)}]
  set port [get_full_name [lindex [get_property $clock sources] 0]]
  set registers [lsort -unique [skew_registers [[$block findBTerm $port] getNet]]]
  if {![llength $registers]} {
    lappend lines "$name: no registers found behind port $port"
    incr failures
    continue
  }

  foreach corner $corners {
    set times {}
    set missing 0
    foreach register $registers {
      set time ""
      if {[dict exists $clock_pins "$register/CLK"]} {
        set time [skew_arrival [dict get $clock_pins "$register/CLK"] $name $corner]
      }
      if {$time eq ""} {
        incr missing
        continue
      }
      dict set times $register $time
    }
    if {$missing || ![dict size $times]} {
      lappend lines [format "%s %s: %d of %d registers have no propagated arrival" $name $corner $missing [llength $registers]]
      incr failures
      continue
    }
    set values [dict values $times]
    set early [tcl::mathfunc::min {*}$values]
    set late [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set spread [expr {$late - $early}]
    set verdict ok
    if {$name eq $core_clock && $spread > $skew_limit} {
      set verdict FAIL
      incr failures
    }
    lappend lines [format "%-8s %-5s %6d registers  latency %7.1f to %7.1f, mean %7.1f  skew %6.1f ps (limit %s)  %s" \
      $name $corner [llength $values] $early $late $mean $spread \
      [expr {$name eq $core_clock ? "$skew_limit ps" : "none"}] $verdict]

    # port registers against the mean
    set worst 0.0
    set worst_register ""
    set count 0
    set misses 0
    dict for {register port_name} $on_ports {
      if {![dict exists $times $register]} continue
      incr count
      set off [expr {abs([dict get $times $register] - $mean)}]
      if {$off > $port_limit} {
        incr misses
      }
      if {$off >= $worst} {
        set worst $off
        set worst_register "$register ($port_name)"
      }
    }
    set verdict [expr {$misses ? "FAIL" : "ok"}]
    incr failures $misses
    lappend lines [format "%-8s %-5s %6d port registers, worst %6.1f ps off the mean (limit %.1f ps), %d over  %s%s" \
      $name $corner $count $worst $port_limit $misses $verdict \
      [expr {$worst_register ne "" ? "  worst $worst_register" : ""}]]
  }
}

set summary [expr {$failures ? "FAIL, $failures misses" : "pass"}]
lappend lines $summary
foreach line $lines {
  puts "Skew: $line"
}
if {$skew_report ne ""} {
  set handle [open $skew_report w]
  puts $handle [join $lines \n]
  close $handle
}
if {$failures && !([info exists ::hwp_skew_report_only] && $::hwp_skew_report_only)} {
  error "skew check: $summary"
}
