# Flat timing of the hand-off netlist

set views build/hwp/base/views
if {[info exists ::env(HWP_VIEWS_DIR)] && $::env(HWP_VIEWS_DIR) ne ""} {
  set views $::env(HWP_VIEWS_DIR)
}
set work build/views_check
if {[info exists ::env(HWP_VIEWS_WORK)] && $::env(HWP_VIEWS_WORK) ne ""} {
  set work $::env(HWP_VIEWS_WORK)
}
set mode func
if {[info exists ::env(HWP_MODE)] && $::env(HWP_MODE) ne ""} {
  set mode $::env(HWP_MODE)
}
set spef(slow) [file join $views hwp_slow.spef]
set spef(fast) [file join $views hwp_fast.spef]
file mkdir $work

set passed 0
set failed 0
proc check {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc finish {} {
  global passed failed
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0}]
}

# check the inputs
set netlist [file join $views hwp.v]
set sdc [file join $views hwp_$mode.sdc]
set missing {}
foreach path [list $netlist $sdc $spef(slow) $spef(fast)] {
  if {![file exists $path]} {
    lappend missing $path
  }
}
check inputs [expr {![llength $missing]}] "mode $mode, netlist, SDC and SPEF of both corners; missing: $missing"
if {[llength $missing]} {
  finish
}

# read the kit's libraries of each corner
# Both corners stay in one session because the SDC names the slow library in
# set_driving_cell, which the fast corner maps to its own cell.
suppress_msg 1212 1111 1140
set lib_dir [file join $::env(FLOW_HOME) platforms/asap7/lib/NLDM]
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {RVT LVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty -corner $corner [file join $lib_dir asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib.gz]
    }
    read_liberty -corner $corner [file join $lib_dir asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib]
  }
  foreach macro {fakeregfile_128x64 fakeram7_64x256} {
    read_liberty -corner $corner [file join $lib_dir $macro.lib]
  }
}
puts "Timing: libraries of corners slow (SS) and fast (FF) read"

# link the netlist
read_verilog $netlist
set linked [expr {![catch {link_design hwp} message]}]
check link $linked "hwp linked from [file tail $netlist][expr {$linked ? {} : "; $message"}]"
if {!$linked} {
  finish
}
set cells [llength [get_cells *]]
set nets [llength [get_nets *]]
set macros [get_cells -filter "ref_name =~ fake*" *]
puts "Timing: $cells instances, $nets nets, [llength $macros] macros, [llength [all_registers]] registers and macros"

# read the parasitics of each corner
foreach corner {slow fast} {
  set count [exec grep -c {^\*D_NET} $spef($corner)]
  read_spef -corner $corner $spef($corner)
  puts "Timing: [file tail $spef($corner)] holds $count nets, read for corner $corner"
  set spef_nets($corner) $count
}
check spef_nets [expr {$spef_nets(slow) > 0 && $spef_nets(slow) == $spef_nets(fast)}] \
  "$spef_nets(slow) nets in each corner's SPEF"

# Every driver whose net has a load must be annotated. A driver left out is
# accepted only on a dangling net, such as an adder's unused carry.
sta::with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
set loaded {}
set dangling 0
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+/\S+)\s*$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  set loads [expr {$pin eq "" ? 1 : [llength [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]]}]
  if {$loads} {
    lappend loaded $name
  } else {
    incr dangling
  }
}
set parsed [regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
check annotation [expr {$parsed && ![llength $loaded]}] \
  "[expr {$parsed ? $unannotated : {no count}}] unannotated drivers, $dangling on dangling nets; on loaded nets: [lrange $loaded 0 4]"

# read the mode's constraints
set sdc_read [expr {![catch {read_sdc $sdc} message]}]
check sdc $sdc_read "[file tail $sdc] read[expr {$sdc_read ? {} : "; $message"}]"
if {!$sdc_read} {
  finish
}
set sta_recovery_removal_checks_enabled 1

# group the paths by interface and inside the block
set hit_inputs [get_ports {hit_valid* hit_attr* hit_terms*}]
set l1_inputs [get_ports {l1_req_ready l1_rsp_valid l1_rsp_data*}]
set reg_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set test_inputs [get_ports {scan_in* scan_en test_mode bist_en}]
group_path -name in_hit -from $hit_inputs
group_path -name in_l1 -from $l1_inputs
group_path -name in_wave -from [get_ports wave_credit]
group_path -name in_register -from $reg_inputs
group_path -name in_test -from $test_inputs
group_path -name in_reset -from [get_ports {rst_n reg_rst_n}]
group_path -name out_hit -to [get_ports hit_ready*]
group_path -name out_l1 -to [get_ports {l1_req_valid l1_req_addr* l1_rsp_ready}]
group_path -name out_wave -to [get_ports {wave_valid wave_first wave_last wave_beat* wave_lane_valid* wave_shader_id* wave_uniform* wave_attr* wave_args*}]
group_path -name out_register -to [get_ports {reg_ack reg_rdata*}]
group_path -name out_test -to [get_ports {scan_out* bist_done bist_fail}]
group_path -name macro_read -from $macros
group_path -name macro_write -to $macros
group_path -name crossing -from [get_clocks reg_clk] -to [get_clocks clk]
group_path -name crossing -from [get_clocks clk] -to [get_clocks reg_clk]

# report the worst path of each group, setup at slow and hold at both corners
set out [open [file join $work timing_$mode.tsv] w]
puts $out "mode\tcorner\tcheck\tgroup\tslack_ps\tstartpoint\tendpoint"
foreach {corner side check} {slow max setup slow min hold fast min hold} {
  set timed 0
  foreach group [sta::path_group_names] {
    if {$group eq "unconstrained"} continue
    set end [lindex [find_timing_paths -corner $corner -path_delay $side -path_group [list $group] -group_path_count 1] 0]
    if {$end eq ""} continue
    incr timed
    set slack [get_property $end slack]
    set start [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [get_property $end endpoint]]
    puts $out [join [list $mode $corner $check [string map {{ } _} $group] [format %.2f $slack] $start $finish] \t]
    puts [format "Timing: %-5s %-4s %-5s %-13s %9.2f ps  %s to %s" $mode $corner $check $group $slack $start $finish]
  }
  check paths_${corner}_$check [expr {$timed > 0}] "$timed path groups timed"
}

# Arrival of each clock at its reference register, as the port budgets count
# it: the external delay at an input port less its budget.
foreach {clock port budget} [list clk hit_valid\[0\] [expr {$mode eq "shift" ? 2500.0 : 285.0}] reg_clk reg_req 2500.0] {
  foreach {corner side} {slow max slow min fast max fast min} {
    set end [lindex [find_timing_paths -corner $corner -path_delay $side -from [get_ports $port]] 0]
    if {$end eq ""} {
      check reference_$clock 0 "no path from $port at $corner $side"
      continue
    }
    set arrival [get_property [lindex [get_property $end points] 0] arrival]
    set reference [expr {$arrival - ($side eq "max" ? $budget : 0.0)}]
    puts $out [join [list $mode $corner $side reference_$clock [format %.2f $reference] $port {}] \t]
    puts [format "Timing: %-5s %-4s %-3s %-7s reference arrival %7.2f ps" $mode $corner $side $clock $reference]
  }
}
close $out
puts "Timing: groups written to [file join $work timing_$mode.tsv]"
finish
