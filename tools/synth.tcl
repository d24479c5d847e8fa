# Packer synthesis
#
# Usage: gatesyn tools/synth.tcl OUT_DIR VT_LIST RTL_FILES...

set out_dir [lindex $argv 0]
set vt_list [lindex $argv 1]
set rtl_files [lrange $argv 2 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set threads 8
if {[info exists ::env(SYNTH_THREADS)]} {
  set threads $::env(SYNTH_THREADS)
}
set_thread_count $threads

# read slow-corner cells, macros last
foreach vt $vt_list {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz] 0]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeram7_64x256.lib

# keep mapping to cells that have scan twins and legal layouts
# DFFHQx4 has no scan twin, the fractional drives have no legal layout, and scan
# flops enter only at the scan step.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DHL* DLL*}

# keep registers by name for the sign-off register compare
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# read the design
set parameters {}
if {[info exists ::env(SYNTH_LANES)]} {
  set parameters [list -G LANES=$::env(SYNTH_LANES)]
}
# keep each staging port whole, so that placement can hold it by its macros
set_keep_hierarchy -in_place hwp_staging_port

# keep the test-mode reset bypass as one gate
set_keep_hierarchy -in_place hwp_reset_bypass
read_slang -top hwp {*}$parameters {*}$rtl_files
link_design hwp
read_sdc -read_dir /opt/signoff constraints/hwp.sdc

# build for the clock
synthesize -effort medium -stages $out_dir/stages
write_verilog -noattr $out_dir/hwp.v
write_reference $out_dir/reference.v

# report
report_results
stat
report_checks -path_count 20 -group_path_count 20
report_wns
report_tns
report_cell_usage
