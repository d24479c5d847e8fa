# Standard-cell power of one activity file at the typical corner

set platform $::env(FLOW_HOME)/platforms/asap7

# read the typical libraries of the three Vt and the macros
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib*]] 0]
  }
}
foreach macro {fakeregfile_128x64 fakeram7_64x256} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# read the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeram7_64x256} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(HWP_CHECK_DEF)

# clocks from the layout's constraints, wires from the placement
if {[info exists ::env(HWP_CHECK_SDC)] && [file exists $::env(HWP_CHECK_SDC)]} {
  read_sdc $::env(HWP_CHECK_SDC)
} else {
  create_clock -name clk -period 709 [get_ports clk]
  create_clock -name reg_clk -period 5000 [get_ports reg_clk]
}
source $platform/setRC.tcl
estimate_parasitics -placement

# annotate the activity and report
read_saif -scope $::env(HWP_CHECK_SCOPE) $::env(HWP_CHECK_SAIF)
report_power -digits 6
