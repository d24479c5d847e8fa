# Standard-cell power from simulation activity

set platform $::env(FLOW_HOME)/platforms/asap7
set macros {fakeregfile_128x64 fakeram7_64x256}

# read the slow-corner libraries of the three Vt and the macros
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set found [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
    if {[llength $found] != 1} {
      error "power_ratio: expected one $group $vt slow Liberty, found [llength $found]"
    }
    read_liberty [lindex $found 0]
  }
}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# write the netlist, database, constraints and pin list for the simulation
if {$::env(HWP_CHECK_STEP) eq "netlist"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $platform/lef/$macro.lef
  }
  read_def $::env(HWP_CHECK_DEF)
  read_sdc $::env(HWP_CHECK_SDC)

  # Give every instance and internal net a plain name. read_saif takes a slash
  # in a name for a level of hierarchy. Port nets keep their names, and the
  # constraints are written again with the new names.
  proc rename_plain {block objects find} {
    set count 0
    foreach object $objects {
      set name [$object getName]
      if {[regexp {^[A-Za-z_][A-Za-z0-9_]*$} $name]} {
        continue
      }
      set base x_[regsub -all {[^A-Za-z0-9_]+} $name _]
      set plain $base
      set suffix 0
      while {[$block $find $plain] ne "NULL"} {
        set plain ${base}_[incr suffix]
      }
      $object rename $plain
      incr count
    }
    return $count
  }
  set block [ord::get_db_block]
  set instances [rename_plain $block [$block getInsts] findInst]
  set internal {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getBTerms]] == 0} {
      lappend internal $net
    }
  }
  set nets [rename_plain $block $internal findNet]
  puts "power_ratio: renamed $instances of [llength [$block getInsts]] instances and $nets of [llength [$block getNets]] nets"

  # list the ports and the signal pins of the standard cells with their nets
  set pins [open $::env(HWP_CHECK_PINS) w]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      puts $pins ". [$bterm getName] [[$bterm getNet] getName]"
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        puts $pins "[$inst getName] [[$iterm getMTerm] getName] [$net getName]"
      }
    }
  }
  close $pins

  write_verilog $::env(HWP_CHECK_NETLIST)
  write_sdc $::env(HWP_CHECK_SDC_OUT)
  write_db $::env(HWP_CHECK_DB)
  exit
}

# read the renamed layout and its constraints
read_db $::env(HWP_CHECK_DB)
read_sdc $::env(HWP_CHECK_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# annotate the activity and report
read_saif -scope $::env(HWP_CHECK_SCOPE) $::env(HWP_CHECK_SAIF)
report_activity_annotation -report_unannotated
report_power -digits 6
