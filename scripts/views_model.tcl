# Timing model read back into a top

set views build/hwp/base/views
if {[info exists ::env(HWP_VIEWS_DIR)] && $::env(HWP_VIEWS_DIR) ne ""} {
  set views $::env(HWP_VIEWS_DIR)
}
set work build/views_check
if {[info exists ::env(HWP_VIEWS_WORK)] && $::env(HWP_VIEWS_WORK) ne ""} {
  set work $::env(HWP_VIEWS_WORK)
}
set corner slow
if {[info exists ::env(HWP_CORNER)] && $::env(HWP_CORNER) ne ""} {
  set corner $::env(HWP_CORNER)
}
set tag [dict get {slow SS fast FF} $corner]

# The model may be tighter than the block, never looser. A port whose model
# slack exceeds the flat figure by more than this fails. The input slew tables
# leave about 2 ps at wave_credit, whose port net is long.
set looser_limit 2.5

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
set model [file join $views hwp_$corner.lib]
set top [file join $work hwp_top.v]
set flat_file [file join $work timing_func.tsv]
set missing {}
foreach path [list $model $top $flat_file] {
  if {![file exists $path]} {
    lappend missing $path
  }
}
check inputs [expr {![llength $missing]}] "model of corner $corner, top from the abstract, flat timing of mode func; missing: $missing"
if {[llength $missing]} {
  finish
}

proc interface {port} {
  switch -glob -- $port {
    clk - reg_clk {return clock}
    rst_n - reg_rst_n {return reset}
    hit_* {return hit}
    l1_* {return l1}
    wave_* {return wave}
    reg_* {return register}
    default {return test}
  }
}

# collect the arcs of each pin from the model's text
set handle [open $model r]
set pin ""
set directions {}
set arcs {}
set periods {}
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    dict set arcs $pin {}
  } elseif {[regexp {^\s*bus\(} $line]} {
    set pin ""
  } elseif {$pin ne "" && [regexp {^\s*direction\s*:\s*(\w+)} $line -> direction]} {
    dict set directions $pin $direction
  } elseif {$pin ne "" && [regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
  } elseif {$pin ne "" && [regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
    dict lappend arcs $pin "$related:$type"
    if {$type eq "minimum_period"} {
      set period_pin $pin
    }
  } elseif {[info exists period_pin] && [regexp {^\s*values\("([-0-9.]+)"\)} $line -> value]} {
    dict set periods $period_pin $value
    unset period_pin
  }
}
close $handle
puts "Model: [file tail $model], [dict size $arcs] pins"

# summarize the arcs by interface
set summary {}
set bare {}
dict for {pin list} $arcs {
  set key "[interface $pin] [dict get $directions $pin]"
  set types [lsort -unique [lmap arc $list {lindex [split $arc :] 1}]]
  dict incr summary "$key pins"
  foreach type $types {
    dict incr summary "$key $type"
  }
  if {![llength $list]} {
    lappend bare $pin
  }
}
foreach key [lsort [lsearch -all -inline -glob [dict keys $summary] {* pins}]] {
  set group [lrange $key 0 1]
  set counts {}
  foreach {name value} $summary {
    if {[lrange $name 0 1] eq $group && [lindex $name 2] ne "pins"} {
      lappend counts "[lindex $name 2] $value"
    }
  }
  puts [format "Model: %-9s %-6s %5d pins, arcs: %s" {*}$group [dict get $summary $key] [join $counts {, }]]
}
puts "Model: pins without an arc: $bare"
check clock_arcs [expr {[dict exists $periods clk] && [dict exists $periods reg_clk]}] \
  "minimum period of clk [dict get $periods clk] ps and of reg_clk [dict get $periods reg_clk] ps"

# read the reference arrivals and flat figures of the block
set flat {}
set handle [open $flat_file r]
gets $handle header
while {[gets $handle line] >= 0} {
  lassign [split $line \t] mode row_corner check group slack
  dict set flat $row_corner $check $group $slack
}
close $handle
foreach clock {clk reg_clk} {
  foreach side {max min} {
    if {![dict exists $flat $corner $side reference_$clock]} {
      check references 0 "no reference arrival of $clock at $corner $side in [file tail $flat_file]"
      finish
    }
    set reference($clock,$side) [dict get $flat $corner $side reference_$clock]
  }
  puts "Model: $clock reaches its reference register at $reference($clock,min) to $reference($clock,max) ps at $corner"
}

# link a top with the block as a cell
suppress_msg 1212 1111 1140
set lib_dir [file join $::env(FLOW_HOME) platforms/asap7/lib/NLDM]
read_liberty [file join $lib_dir asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib.gz]
read_liberty $model
read_verilog $top
link_design hwp_top
set cell [get_cells u_hwp]
set pins [get_pins u_hwp/*]
check link [expr {[get_property $cell ref_name] eq "hwp" && [llength $pins] == [dict size $arcs]}] \
  "u_hwp linked to [get_property $cell ref_name], [llength $pins] pins against [dict size $arcs] in the model"

# apply the clocks and port budgets of mode func
# Each budget counts from the clock's arrival at the reference register inside
# the block, while the top's clocks reach the block's pins at 0 ps. The top
# therefore adds that arrival to every input delay and takes it off every
# output delay.
create_clock -name clk -period 709.0 [get_ports clk]
create_clock -name reg_clk -period 5000.0 [get_ports reg_clk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 25.0 [all_clocks]
set_clock_uncertainty -hold 8.0 [all_clocks]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3.0 [all_outputs]

# The model's arcs carry no on-chip variation, so the top derates them by the
# block's 5%, as it derates its own cells.
set_timing_derate -early 0.95
set_timing_derate -late 1.05

set_case_analysis 0 [get_ports {scan_en test_mode bist_en}]
set budgets {
  clk {hit_valid* hit_attr* hit_terms*} {hit_ready*} 285.0
  clk {l1_req_ready l1_rsp_valid l1_rsp_data*} {l1_req_valid l1_req_addr* l1_rsp_ready} 320.0
  clk {wave_credit} {wave_valid wave_first wave_last wave_beat* wave_lane_valid* wave_shader_id* wave_uniform* wave_attr* wave_args*} 390.0
  reg_clk {reg_req reg_write reg_addr* reg_wdata*} {reg_ack reg_rdata*} 2500.0
  clk {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]} {bist_done bist_fail scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]} 354.5
  reg_clk {scan_in[16]} {scan_out[16]} 2500.0
}
foreach {clock inputs outputs budget} $budgets {
  set inputs [get_ports $inputs]
  set outputs [get_ports $outputs]
  set_input_delay -clock $clock -max [expr {$budget + $reference($clock,max)}] $inputs
  set_input_delay -clock $clock -min $reference($clock,min) $inputs
  set_output_delay -clock $clock -max [expr {$budget - $reference($clock,max)}] $outputs
  set_output_delay -clock $clock -min [expr {-$reference($clock,min)}] $outputs
}
puts "Model: clocks and budgets of mode func applied; resets and test controls carry no budget"

# compare the worst slack at each interface's ports with the flat block
set out [open [file join $work model_$corner.tsv] w]
puts $out "corner\tcheck\tgroup\tmodel_ps\tflat_ps\tport"
set looser {}
set unmatched {}
set groups {
  in_hit {-from {hit_valid* hit_attr* hit_terms*}}
  in_l1 {-from {l1_req_ready l1_rsp_valid l1_rsp_data*}}
  in_wave {-from wave_credit}
  in_register {-from {reg_req reg_write reg_addr* reg_wdata*}}
  in_test {-from scan_in*}
  out_hit {-to hit_ready*}
  out_l1 {-to {l1_req_valid l1_req_addr* l1_rsp_ready}}
  out_wave {-to {wave_valid wave_first wave_last wave_beat* wave_lane_valid* wave_shader_id* wave_uniform* wave_attr* wave_args*}}
  out_register {-to {reg_ack reg_rdata*}}
  out_test {-to {scan_out* bist_done bist_fail}}
}
foreach {side check} {max setup min hold} {
  foreach {group selection} $groups {
    lassign $selection option patterns
    set end [lindex [find_timing_paths -path_delay $side $option [get_ports $patterns] -sort_by_slack] 0]
    if {$end eq ""} {
      lappend unmatched "$group $check"
      continue
    }
    set slack [get_property $end slack]
    set port [get_full_name [expr {$option eq "-from" ? [get_property $end startpoint] : [get_property $end endpoint]}]]
    set block_slack "-"
    if {[dict exists $flat $corner $check $group]} {
      set block_slack [dict get $flat $corner $check $group]
      if {$slack > $block_slack + $looser_limit} {
        lappend looser "$group $check"
      }
    }
    puts $out [join [list $corner $check $group [format %.2f $slack] $block_slack $port] \t]
    puts [format "Model: %-4s %-5s %-13s model %9.2f ps  flat %9s ps  at %s" $corner $check $group $slack $block_slack $port]
  }
}

# compare the minimum period with the flat worst inside
if {[dict exists $flat $corner setup]} {
  set inside [tcl::mathfunc::min {*}[lmap group {clk macro_read macro_write} {dict get $flat $corner setup $group}]]
  set implied [expr {709.0 - [dict get $periods clk]}]
  puts $out [join [list $corner setup inside [format %.2f $implied] $inside clk] \t]
  puts [format "Model: %-4s setup %-13s model %9.2f ps  flat %9s ps  from the minimum period of clk" $corner inside $implied $inside]
  if {$implied > $inside + $looser_limit} {
    lappend looser "inside setup"
  }
}
close $out
check port_paths [expr {![llength $unmatched]}] "every interface timed at the ports; without a path: $unmatched"
check looser [expr {![llength $looser]}] "model within $looser_limit ps of the flat block or tighter; looser: $looser"
finish
