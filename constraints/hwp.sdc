# Packer constraints
#
# Times in ps, loads in fF. The mode comes from HWP_MODE (func, shift, bist). Without
# it the file gives the implementation view: functional clocks with scan_en and
# bist_en left free, so that shift and BIST paths get their hold repair too.

source /opt/signoff/sdc.tcl

set mode flow
if {[info exists ::env(HWP_MODE)]} {
  set mode $::env(HWP_MODE)
}
if {[info exists ::HWP_MODE]} {
  set mode $::HWP_MODE
}

# clock periods by mode
set clk_period 709.0
set reg_clk_period 5000.0
if {$mode eq "shift"} {
  set clk_period 5000.0
}

# interface budgets by mode
# In shift mode every data port is held to half the shift clock instead.
set hit_budget 285.0
set l1_budget 320.0
set wave_budget 390.0
if {$mode eq "shift"} {
  set hit_budget [expr {0.5 * $clk_period}]
  set l1_budget [expr {0.5 * $clk_period}]
  set wave_budget [expr {0.5 * $clk_period}]
}

# core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 25.0 [get_clocks clk]
set_clock_uncertainty -hold 8.0 [get_clocks clk]

# register port clock
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]
set_clock_uncertainty -setup 25.0 [get_clocks reg_clk]
set_clock_uncertainty -hold 8.0 [get_clocks reg_clk]

# test controls by mode
# Case analysis holds the test controls at each sign-off mode's values. The
# implementation view holds only test_mode, whose reset bypass is timed in shift
# mode, and leaves scan_en and bist_en free so that their paths get hold repair.
switch $mode {
  func {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports bist_en]
  }
  bist {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 1 [get_ports bist_en]
  }
  shift {
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 0 [get_ports bist_en]
  }
  default {
    set_case_analysis 0 [get_ports test_mode]
  }
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3.0 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Both macros have a single Liberty view, so their own delays get 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# hit intake
set core_edge [at_mean_arrival clk]
set hit_inputs [get_ports {hit_valid* hit_attr* hit_terms*}]
set_input_delay {*}$core_edge -max $hit_budget $hit_inputs
set_input_delay {*}$core_edge -min 0.0 $hit_inputs
set_output_delay {*}$core_edge -max $hit_budget [get_ports hit_ready*]
set_output_delay {*}$core_edge -min 0.0 [get_ports hit_ready*]

# L1 link
set l1_inputs [get_ports {l1_req_ready l1_rsp_valid l1_rsp_data*}]
set l1_outputs [get_ports {l1_req_valid l1_req_addr* l1_rsp_ready}]
set_input_delay {*}$core_edge -max $l1_budget $l1_inputs
set_input_delay {*}$core_edge -min 0.0 $l1_inputs
set_output_delay {*}$core_edge -max $l1_budget $l1_outputs
set_output_delay {*}$core_edge -min 0.0 $l1_outputs

# wave output
set wave_outputs [get_ports {wave_valid wave_first wave_last wave_beat* wave_lane_valid* wave_shader_id* wave_uniform* wave_attr* wave_args*}]
set_input_delay {*}$core_edge -max $wave_budget [get_ports wave_credit]
set_input_delay {*}$core_edge -min 0.0 [get_ports wave_credit]
set_output_delay {*}$core_edge -max $wave_budget $wave_outputs
set_output_delay {*}$core_edge -min 0.0 $wave_outputs

# register port
set reg_edge [at_mean_arrival reg_clk]
set reg_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set reg_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$reg_edge -max 2500.0 $reg_inputs
set_input_delay {*}$reg_edge -min 0.0 $reg_inputs
set_output_delay {*}$reg_edge -max 2500.0 $reg_outputs
set_output_delay {*}$reg_edge -min 0.0 $reg_outputs

# test ports at half the clock
set core_half [expr {0.5 * $clk_period}]
set reg_half [expr {0.5 * $reg_clk_period}]
set core_test_inputs [get_ports {scan_en test_mode bist_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_test_outputs [get_ports {bist_done bist_fail scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core_edge -max $core_half $core_test_inputs
set_input_delay {*}$core_edge -min 0.0 $core_test_inputs
set_output_delay {*}$core_edge -max $core_half $core_test_outputs
set_output_delay {*}$core_edge -min 0.0 $core_test_outputs
set_input_delay {*}$reg_edge -max $reg_half [get_ports {scan_in[16]}]
set_input_delay {*}$reg_edge -min 0.0 [get_ports {scan_in[16]}]
set_output_delay {*}$reg_edge -max $reg_half [get_ports {scan_out[16]}]
set_output_delay {*}$reg_edge -min 0.0 [get_ports {scan_out[16]}]

# resets
# Both resets are asserted asynchronously and enter through their own synchronizer,
# so they get the crossing bound and no hold check. In shift mode test_mode hands
# each reset pin straight to its domain, and the tester drives it like a test input.
if {$mode eq "shift"} {
  set_input_delay {*}$core_edge -max $core_half [get_ports rst_n]
  set_input_delay {*}$core_edge -min 0.0 [get_ports rst_n]
  set_input_delay {*}$reg_edge -max $reg_half [get_ports reg_rst_n]
  set_input_delay {*}$reg_edge -min 0.0 [get_ports reg_rst_n]
} else {
  set_max_delay 709.0 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
  set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
}

# test controls in the implementation view
# scan_en and bist_en change only between tests, while the core clock is slow or the
# core is in reset, so the implementation view drops their setup checks at the
# functional clock and keeps hold. The shift and bist modes time them at their own
# clocks and values.
if {$mode eq "flow"} {
  set_false_path -setup -from [get_ports {scan_en bist_en}]
}

# register handshake crossing
# The request and its held address and data cross from reg_clk to clk, and the
# acknowledge and held read data cross back, each through a two-flop synchronizer on
# the handshake bit. The bound keeps the held words within one core period.
set_max_delay 709.0 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 709.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
