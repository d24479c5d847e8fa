# Layout netlist for the equivalence check
#
# Usage: openroad -no_init -exit tools/equiv.tcl, with EQUIV_DEF and
# EQUIV_NETLIST in the environment.

set platform $::env(FLOW_HOME)/platforms/asap7

# read the technology, every Vt and the macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeram7_64x256} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(EQUIV_DEF)

# write the logic cells alone
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(EQUIV_NETLIST)
puts "equiv: [llength [[ord::get_db_block] getInsts]] instances read, netlist in $::env(EQUIV_NETLIST)"
